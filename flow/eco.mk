# a fix in metal only on the release's routed top
# The patches in eco/ go onto a copy of the sources in build/ECO/src, and
# the patched RTL is synthesized with the release's choices. Its difference
# from the release's routed netlist is synthesized onto the kinds of the
# spare cells and put on the spare sets nearest the cells that it changes;
# the layout stages then wire the spares and route the changed nets. Every
# cell of the release keeps its master and place. Release 1.3 is made this
# way on release 1.2. Release 1.1 added cells to release 1.0 with stages of
# its own (vdec_top_eco1, built from commit 4606ee6).
ECO ?= vdec_top_eco2
ECO_DIR := $(B)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(subst rtl/,$(ECO_SRC)/rtl/,$(RTL_FILES))
ECO_SETTINGS := flow/eco_common.tcl flow/settings/eco.tcl
ECO_HOOK_FILES := $(wildcard tools/hooks/eco_*.tcl)

# with no patch in eco/ no ECO is open, and its stages refuse to start
ifeq ($(ECO_PATCHES),)
eco-src eco-source-check:
	@echo "eco/ holds no patch: no ECO is open on this release"; exit 1
else
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*)) design.json $(ECO_PATCHES) flow/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	python3 flow/eco_source.py --patches $(ECO_PATCHES) --dest $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# patches applied to a scratch copy, which must fail on a bad patch
eco-source-check:
	python3 flow/eco_source.py --patches $(ECO_PATCHES) --dest $(B)/negative/eco_source
endif

eco-source-negative:
	$(call own_expect_failure,python3 flow/eco_source.py --patches tests/cases/eco_patch_stale/rtl.patch \
	  --dest $(B)/negative/eco_source_stale,a patch that does not apply exactly,does not apply exactly)
	@test ! -e $(B)/negative/eco_source_stale || { echo "eco-source-negative: a copy was left behind"; exit 1; }

# synthesis
# the release's netlist must come out again exactly, or its choices would
# not describe the layout that the ECO edits
ECO_SYNTH_ENV = DESIGN=vdec_top SDC=$(SDC_vdec_top) BLACKBOX="$(BLACKBOX_vdec_top)" KIT_DIR=$(KIT_DIR)

$(ECO_DIR)/release/synth.stamp: FORCE | $(KIT_MANIFEST)
	$(call stamp,$(RTL_FILES) $(SDC_vdec_top) $(ECO_SYNTH_SCRIPT) $(KIT_MANIFEST),$(SYNTH_VERSION))

$(ECO_DIR)/release/choices.txt: $(ECO_DIR)/release/synth.stamp $(B)/vdec_top/synth.v
	@echo "synthesis of the release's top, for its choices"
	@$(ECO_SYNTH_ENV) OUT_DIR=$(ECO_DIR)/release RTL_FILES="$(RTL_FILES)" WRITE_CHOICES=$@.new \
	  $(ECO_SYNTH_RUN) > $(ECO_DIR)/release/synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/release/synth.log; exit 1; }
	@cmp -s $(ECO_DIR)/release/synth.v $(B)/vdec_top/synth.v \
	  || { echo "the release's top does not synthesize to its own netlist again"; exit 1; }
	@mv $@.new $@

$(ECO_DIR)/synth.stamp: FORCE | $(ECO_SRC)/design.json $(ECO_DIR)/release/choices.txt
	$(call stamp,$(ECO_RTL_FILES) $(SDC_vdec_top) $(ECO_SYNTH_SCRIPT) $(KIT_MANIFEST) $(ECO_DIR)/release/choices.txt $(B)/vdec_top/synth.v,$(SYNTH_VERSION))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp $(ECO_DIR)/release/choices.txt
	@echo "synthesis of $(ECO)"
	@$(ECO_SYNTH_ENV) OUT_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" LIKE_CHOICES=$(ECO_DIR)/release/choices.txt \
	  LIKE_NETLIST=$(B)/vdec_top/synth.v $(ECO_SYNTH_RUN) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_DIR)/synth.log

eco-synth: $(ECO_DIR)/synth.v

# the difference, found against the routed top of the release and
# synthesized onto the spare cells' kinds, one netlist for each set of kinds
# that synthesis may use
ECO_LIBERTY = $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*) \
  $(wildcard $(KIT_DIR)/lib/NLDM/fakeram7_*.lib) $(B)/vdec_engine/vdec_engine_slow.lib
ECO_REVISION := u_register_block.u_ahb_slave.u_revision_minor
ECO_REVISION_VALUE := 0x03

$(ECO_DIR)/difference.stamp: FORCE | $(ECO_DIR)/synth.v $(B)/vdec_top/final.odb
	$(call stamp,$(ECO_DIR)/synth.v $(B)/vdec_top/final.v $(B)/vdec_engine/vdec_engine_slow.lib flow/eco_difference.py $(KIT_MANIFEST))

$(ECO_DIR)/difference.json: $(ECO_DIR)/difference.stamp
	@echo "ECO difference"
	@python3 flow/eco_difference.py --release $(B)/vdec_top/final.v --patched $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --revision $(ECO_REVISION) --revision-value $(ECO_REVISION_VALUE) \
	  --edits $(ECO_DIR)/revision.json --fixed scan_en=0 scan_mode=0 --exclude spare_ --inserted scan_out \
	  --module $(ECO_DIR)/difference.v --map $@ > $(ECO_DIR)/difference.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/difference.log; exit 1; }
	@grep -v "release cell" $(ECO_DIR)/difference.log

# kinds of each try: the spare members, and gates that stand on them with
# pins tied in their set
ECO_KINDS_1 := INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 AOI21x1 OAI21x1 AND2x2 OR2x2
ECO_KINDS_2 := INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1
ECO_KINDS_3 := INVx1 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1
ECO_KINDS_4 := INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1
ECO_KINDS_5 := INVx1 BUFx2 NAND2x1 NOR2x1
ECO_TRIES := 1 2 3 4 5
ECO_PATCHES_SPARE := $(foreach try,$(ECO_TRIES),$(ECO_DIR)/patch_$(try).v)

$(ECO_DIR)/patch_%.v: $(ECO_DIR)/difference.json $(SPARE_SYNTH_SCRIPT)
	@KIT_DIR=$(KIT_DIR) DIFFERENCE=$(ECO_DIR)/difference.v OUT=$@ \
	  SPARE_CELLS="$(foreach cell,$(ECO_KINDS_$*),$(cell)_ASAP7_75t_L)" \
	  $(SPARE_SYNTH_RUN) > $(ECO_DIR)/patch_$*.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch_$*.log; exit 1; }

$(ECO_DIR)/assign.json: $(ECO_PATCHES_SPARE) flow/eco_assign.py
	@echo "ECO assign"
	@python3 flow/eco_assign.py --def $(B)/vdec_top/final.def --difference $(ECO_DIR)/difference.json \
	  --patches $(ECO_PATCHES_SPARE) --revision $(ECO_DIR)/revision.json --top-layer $(ECO_TOP_LAYER) --out $@ \
	  > $(ECO_DIR)/assign.log 2>&1 || { tail -n 20 $(ECO_DIR)/assign.log; exit 1; }
	@cat $(ECO_DIR)/assign.log

# the highest metal layer of the fix's wires, as flow/settings/eco.tcl says
ECO_TOP_LAYER := $(shell sed -n 's/^set eco_route_layers M[0-9]*-\(M[0-9]*\)$$/\1/p' flow/settings/eco.tcl)

# layout: edit (spares wired, revision, clock, scan), route (the changed
# nets only), finish (extraction and reports)
ECO_STAGES := edit route finish
ECO_OUTPUT_edit := edit.odb
ECO_OUTPUT_route := route.odb
ECO_OUTPUT_finish := final.odb
ECO_INPUTS_edit := $(B)/vdec_top/final.odb $(ECO_DIR)/assign.json
ECO_INPUTS_route := $(ECO_DIR)/edit.odb
ECO_INPUTS_finish := $(ECO_DIR)/route.odb

eco_env = $(call pnr_env,vdec_top) OUT_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v

define eco_stage
$(ECO_DIR)/$(1).stamp: FORCE | $(ECO_INPUTS_$(1)) $(ENGINE_VIEWS)
	$$(call stamp,$(ECO_INPUTS_$(1)) $(ENGINE_VIEWS) flow/eco_$(1).tcl $(ECO_SETTINGS) $(ECO_HOOK_FILES) $(call PNR_COMMON,vdec_top),$(PNR_VERSION))

$(ECO_DIR)/$(ECO_OUTPUT_$(1)): $(ECO_DIR)/$(1).stamp
	@echo "ECO $(1)"
	@$(eco_env) $(PNR_RUN) -log $(ECO_DIR)/$(1).log flow/eco_$(1).tcl > /dev/null \
	  || { tail -n 40 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -h "^$(1): " $(ECO_DIR)/$(1).log || true
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# wires of the fixed top against the release's: nets routed anew and the
# layers whose masks change
$(ECO_DIR)/wires.txt: $(ECO_DIR)/final.odb flow/eco_wires.py
	python3 flow/eco_wires.py --start $(B)/vdec_top/final.def --final $(ECO_DIR)/final.def \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --changed $(ECO_DIR)/changed_nets.txt --report $@

eco-wires: $(ECO_DIR)/wires.txt

# the route stage's check on the edited top, whose new nets have no wires
# yet, which must fail
eco-route-check-negative: $(ECO_DIR)/edit.odb
	$(call own_expect_failure,$(eco_env) ECO_CHECK_ODB=$(ECO_DIR)/edit.odb $(PNR_RUN) -log $(OWN)/negative/eco_check.log \
	  flow/eco_check.tcl,the edited top before routing,routing violations)

eco-final: $(ECO_DIR)/final.odb

# GDS and views, as for the release's top
$(ECO_DIR)/gds.stamp: FORCE | $(ECO_DIR)/final.odb $(GDS_CELLS_vdec_top) $(GDS_LEFS_vdec_top)
	$(call stamp,$(ECO_DIR)/final.def $(GDS_CELLS_vdec_top) $(GDS_LEFS_vdec_top) flow/gds.py)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	@echo "GDS of $(ECO)"
	@python3 flow/gds.py --def $(ECO_DIR)/final.def --top vdec_top --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(GDS_LEFS_vdec_top)) --gds $(GDS_CELLS_vdec_top) --allow-empty 'fakeram7_' --out $@ \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/gds.log

eco-gds: $(ECO_DIR)/final.gds

ECO_VIEWS := $(ECO_DIR)/vdec_top.lef $(foreach corner,$(CORNERS),$(ECO_DIR)/vdec_top_$(corner).lib)

$(ECO_DIR)/views.stamp: FORCE | $(ECO_DIR)/final.odb
	$(call stamp,$(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ENGINE_VIEWS) flow/views.tcl $(call PNR_COMMON,vdec_top),$(PNR_VERSION))

$(ECO_DIR)/vdec_top_%.lib: $(ECO_DIR)/views.stamp
	@echo "$* view of $(ECO)"
	@$(eco_env) CORNER=$* $(PNR_RUN) -log $(ECO_DIR)/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -n 40 $(ECO_DIR)/views_$*.log; exit 1; }

$(ECO_DIR)/vdec_top.lef: $(ECO_DIR)/vdec_top_slow.lib
	@test -f $@

eco-views: $(ECO_VIEWS)

.PHONY: eco-src eco-source-check eco-source-negative eco-synth eco-final eco-gds eco-views eco-wires eco-route-check-negative

# paths that the fix changes, before and after it, each timed on
# its own extraction at the slow corner
eco-paths: $(ECO_DIR)/final.odb
	@for level in vdec_top $(ECO); do for corner in slow fast; do \
	  $(call pnr_env,vdec_top) CORNER=$$corner OUT_DIR=$(B)/$$level PATHS_REPORT=$(ECO_DIR)/paths_$${level}_$$corner.txt \
	    $(PNR_RUN) -log $(ECO_DIR)/paths_$${level}_$$corner.log flow/eco_paths.tcl > /dev/null \
	    || { tail -n 20 $(ECO_DIR)/paths_$${level}_$$corner.log; exit 1; }; \
	  echo "$$level, $$corner corner"; cat $(ECO_DIR)/paths_$${level}_$$corner.txt; \
	done; done

.PHONY: eco-paths

# picture of the edited top, as committed in runs/
eco-image: $(ECO_DIR)/final.odb
	@$(eco_env) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/eco_image.tcl \
	  > $(ECO_DIR)/image.log 2>&1 || { tail -n 20 $(ECO_DIR)/image.log; exit 1; }
	cp $(ECO_DIR)/vdec_top.png runs/$(ECO)_routed.png
	cp $(ECO_DIR)/vdec_top_spares.png runs/$(ECO)_spares.png

.PHONY: eco-image
