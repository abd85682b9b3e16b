# spares
set spare_rows {
  {{flop SDFHx1_ASAP7_75t_L tie_low} {tie_low TIELOx1_ASAP7_75t_L} {tie_high TIEHIx1_ASAP7_75t_L}}
  {{nand NAND2x1_ASAP7_75t_L tie_low}}
}
set spare_distance 18.0
