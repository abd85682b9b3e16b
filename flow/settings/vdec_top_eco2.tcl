# spares
# The fix in metal only keeps every spare cell of the routed top of release
# 1.2 where it stands, so the sets are those of vdec_top.tcl. The spare check
# reads this file alone, so it sources nothing.
set spare_rows {
  {{flop SDFHx1_ASAP7_75t_L tie_low} {tie_low TIELOx1_ASAP7_75t_L} {tie_high TIEHIx1_ASAP7_75t_L}
   {mux AO22x1_ASAP7_75t_L tie_high}}
  {{inverter1 INVx1_ASAP7_75t_L tie_low} {inverter2 INVx1_ASAP7_75t_L tie_low} {buffer BUFx2_ASAP7_75t_L tie_high}
   {nand NAND2x1_ASAP7_75t_L tie_low} {nor NOR2x1_ASAP7_75t_L tie_high} {aoi AOI22x1_ASAP7_75t_L tie_low}
   {oai OAI22x1_ASAP7_75t_L tie_low}}
}
set spare_distance 28.0
# Design cells whose nearest set is one that the fix used are held to the
# worst distance to a free set measured on the fixed top (100.85 um, from
# output7482 to set 16).
set spare_distance_near_used 101.0
