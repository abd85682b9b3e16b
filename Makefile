SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
B := build
KIT_DIR := $(B)/kit/asap7
KIT_MANIFEST := $(B)/kit/asap7.manifest
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard sim/*.sv))
# the 900 MHz grade's levels, then the 1 GHz grade's, which build the same
# modules with constraints and settings of their own
LEVELS := vdec_engine vdec_top vdec_engine_1ghz vdec_top_1ghz
GRADE_LEVELS := vdec_engine_1ghz vdec_top_1ghz
MODULE_vdec_engine_1ghz := vdec_engine
MODULE_vdec_top_1ghz := vdec_top
module = $(or $(MODULE_$(1)),$(1))
# the engine level under each top
ENGINE_OF_vdec_top := vdec_engine
ENGINE_OF_vdec_top_1ghz := vdec_engine_1ghz
# the settings file of a grade level sources the 900 MHz level's
SETTINGS_vdec_engine_1ghz := flow/settings/vdec_engine.tcl
SETTINGS_vdec_top_1ghz := flow/settings/vdec_top.tcl
export THREADS KIT_DIR

# a stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage follows the contents of its inputs, not their dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# a gate fed a bad case from tests/cases must refuse it
define expect_failure
@mkdir -p $(B)/negative
@if $(1) > $(B)/negative/$@.log 2>&1; then \
  cat $(B)/negative/$@.log; echo "$@: $(2) was not caught"; exit 1; \
else \
  tail -n 3 $(B)/negative/$@.log; echo "$@: $(2) was caught"; \
fi
endef

help:
	@echo "make kit | synth-engine synth-top | floorplan pdn place | final-engine views-engine gds-engine final-top gds-top | equiv-engine | bench | test | signoff-early | signoff | own-checks | handoff handoff-readback | image-LEVEL"

# kit
PLATFORM_FILES := $(shell find -L $(PLATFORM) -type f 2>/dev/null | sort)

$(B)/kit/asap7.stamp: FORCE
	$(call stamp,flow/kit_setup.py $(PLATFORM_FILES))

$(KIT_MANIFEST): $(B)/kit/asap7.stamp
	python3 flow/kit_setup.py build --source $(PLATFORM) --dest $(KIT_DIR)

kit: $(KIT_MANIFEST)

# withdrawn macro
# every netlist, DEF and floorplan database that the flow has written must be
# free of the withdrawn macro, and the case in tests/cases must be caught
kit-check:
	@files=$$(find $(foreach level,$(LEVELS),$(B)/$(level)) -maxdepth 1 \( -name '*.v' -o -name '*.def' -o -name '*.odb' \) 2>/dev/null | sort); \
	if [ -z "$$files" ]; then echo "kit check FAIL: nothing built to check"; exit 1; fi; \
	python3 flow/kit_setup.py check $$files

kit-check-negative:
	$(call expect_failure,python3 flow/kit_setup.py check tests/cases/withdrawn_macro/netlist.v,a netlist with the withdrawn macro)
	$(call expect_failure,python3 flow/kit_setup.py check tests/cases/withdrawn_macro/floorplan.def,a floorplan with the withdrawn macro)

# synthesis
SDC_vdec_engine := constraints/vdec_engine.sdc
SDC_vdec_top := constraints/vdec_top.sdc
SDC_vdec_engine_1ghz := constraints/vdec_engine_1ghz.sdc
SDC_vdec_top_1ghz := constraints/vdec_top_1ghz.sdc
BLACKBOX_vdec_top := vdec_engine
BLACKBOX_vdec_top_1ghz := vdec_engine

define synthesis
$(B)/$(1)/synth.stamp: FORCE | $(KIT_MANIFEST)
	$$(call stamp,$(RTL_FILES) $(SDC_$(1)) $(SYNTH_SCRIPT) $(KIT_MANIFEST),$(SYNTH_VERSION) $(BLACKBOX_$(1)))

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	@echo "synthesis of $(1)"
	@start=$$$$(date +%s); \
	DESIGN=$(call module,$(1)) OUT_DIR=$(B)/$(1) SDC=$(SDC_$(1)) BLACKBOX="$(BLACKBOX_$(1))" RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(B)/$(1)/synth.log 2>&1 || { tail -n 40 $(B)/$(1)/synth.log; exit 1; }; \
	echo "synthesis of $(1): $$$$(( $$$$(date +%s) - start )) s" >> $(B)/$(1)/synth.log
	@tail -n 1 $(B)/$(1)/synth.log
	@$(SYNTH_SUMMARY) $(B)/$(1)/synth.log

size-$(1): $(B)/$(1)/synth.v
	python3 flow/check_size.py --netlist $$< --top $(call module,$(1)) --limits signoff/$(1).limits.toml --report $(B)/$(1)/synth.size.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

synth-engine: $(B)/vdec_engine/synth.v
synth-top: $(B)/vdec_top/synth.v
size-engine: size-vdec_engine
size-top: size-vdec_top
synth-engine-1ghz: $(B)/vdec_engine_1ghz/synth.v
synth-top-1ghz: $(B)/vdec_top_1ghz/synth.v

# place and route
# each stage reads the database of the one before it from build/LEVEL and
# saves its own there, as odb and DEF
STAGES := floorplan scan grid spares global repair placed cts route recover final
INPUT_floorplan := synth.v
INPUT_scan := floorplan.odb
INPUT_grid := scan.odb
INPUT_spares := grid.odb
INPUT_global := spares.odb
INPUT_repair := global.odb
INPUT_placed := repair.odb
INPUT_cts := placed.odb
INPUT_route := cts.odb
INPUT_recover := route.odb
INPUT_final := recover.odb
SCRIPTS_floorplan_vdec_engine := flow/engine_floorplan.tcl
SCRIPTS_floorplan_vdec_top := flow/top_floorplan.tcl flow/settings/vdec_top_pins.tcl
SCRIPTS_floorplan_vdec_engine_1ghz := flow/engine_floorplan.tcl flow/settings/vdec_engine_pins.tcl
SCRIPTS_scan := flow/scan_swap.tcl
SCRIPTS_grid_vdec_engine := flow/engine_grid.tcl
SCRIPTS_grid_vdec_top := flow/top_grid.tcl
SCRIPTS_spares := flow/spares.tcl
SCRIPTS_global := flow/global_place.tcl flow/scan_stitch.tcl
SCRIPTS_repair := flow/repair.tcl
SCRIPTS_placed := flow/detail_place.tcl
SCRIPTS_cts := flow/clock_tree.tcl
SCRIPTS_cts_vdec_top_1ghz := flow/clock_tree.tcl flow/memory_branch.tcl
SCRIPTS_route := flow/route.tcl
SCRIPTS_recover := flow/recover.tcl
SCRIPTS_final := flow/finish.tcl
# the ECO's own hooks are inputs of its stages alone
PNR_HOOK_FILES := $(filter-out tools/hooks/eco_%,$(wildcard tools/hooks/*.tcl))
PNR_COMMON = flow/common.tcl flow/settings/$(1).tcl $(SETTINGS_$(1)) $(SDC_$(1)) $(KIT_MANIFEST) $(PNR_HOOK_FILES)
scripts = $(or $(SCRIPTS_$(2)_$(1)),$(SCRIPTS_$(2)_$(call module,$(1))),$(SCRIPTS_$(2)))

CORNERS := slow typical fast
# a level's views: LEF, then Liberty of each corner, named by its module
level_views = $(B)/$(1)/$(call module,$(1)).lef $(foreach corner,$(CORNERS),$(B)/$(1)/$(call module,$(1))_$(corner).lib)
ENGINE_VIEWS := $(call level_views,vdec_engine)
ENGINE_VIEWS_1GHZ := $(call level_views,vdec_engine_1ghz)
VIEWS_vdec_top := $(ENGINE_VIEWS)
VIEWS_vdec_top_1ghz := $(ENGINE_VIEWS_1GHZ)

# PLACE_SEED=n draws another global placement, to judge a change over several
# placements. The stamps carry the seed, so a new one redoes the stages
pnr_env = DESIGN=$(call module,$(1)) LEVEL=$(1) OUT_DIR=$(B)/$(1) NETLIST=$(B)/$(1)/synth.v SDC=$(SDC_$(1)) VDEC_MODE=func CORNER=slow \
  $(if $(PNR_HOOKS),PNR_HOOKS=$(PNR_HOOKS)) $(if $(PLACE_SEED),PLACE_SEED=$(PLACE_SEED)) \
  $(if $(VIEWS_$(1)),ENGINE_LEF=$(word 1,$(VIEWS_$(1))) ENGINE_LIB_SLOW=$(word 2,$(VIEWS_$(1))) \
    ENGINE_LIB_TYPICAL=$(word 3,$(VIEWS_$(1))) ENGINE_LIB_FAST=$(word 4,$(VIEWS_$(1))))

define pnr_stage
$(B)/$(1)/$(2).stamp: FORCE | $(B)/$(1)/$(INPUT_$(2)) $(VIEWS_$(1))
	$$(call stamp,$(B)/$(1)/$(INPUT_$(2)) $(VIEWS_$(1)) $(call scripts,$(1),$(2)) $(call PNR_COMMON,$(1)),$(PNR_VERSION)$(if $(PLACE_SEED), seed $(PLACE_SEED)))

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	@echo "$(2) of $(1)"
	@$(call pnr_env,$(1)) $(PNR_RUN) -log $(B)/$(1)/$(2).log $(firstword $(call scripts,$(1),$(2))) > /dev/null \
	  || { tail -n 40 $(B)/$(1)/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call pnr_stage,$(level),$(stage)))))

# views of each routed level, one session a corner, because with several
# corners loaded every view takes the slow corner's delays: the engine's
# for its top, the top's for the chip
define views_rule
$(B)/$(1)/views.stamp: FORCE | $(B)/$(1)/final.odb
	$$(call stamp,$(B)/$(1)/final.odb $(B)/$(1)/final.spef $(VIEWS_$(1)) flow/views.tcl $(call PNR_COMMON,$(1)),$(PNR_VERSION))

$(B)/$(1)/$(call module,$(1))_%.lib: $(B)/$(1)/views.stamp
	@echo "$$* view of $(1)"
	@$(call pnr_env,$(1)) CORNER=$$* $(PNR_RUN) -log $(B)/$(1)/views_$$*.log flow/views.tcl > /dev/null \
	  || { tail -n 40 $(B)/$(1)/views_$$*.log; exit 1; }

$(B)/$(1)/$(call module,$(1)).lef: $(B)/$(1)/$(call module,$(1))_slow.lib
	@test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

TOP_VIEWS := $(call level_views,vdec_top)
TOP_VIEWS_1GHZ := $(call level_views,vdec_top_1ghz)

# hand-off views
# every view of each level in build/handoff/LEVEL, and a manifest beside
# them that names the commit and the run (RUN=name). an ECO's files are
# named after the ECO (HANDOFF_CELL_ECO), and the cell in them keeps the
# module's name vdec_top
RUN ?= unnamed
MODES := func shift
HANDOFF := $(B)/handoff
HANDOFF_WORK := $(B)/handoff_work
HANDOFF_LEVELS := $(LEVELS)
HANDOFF_RELEASE := 1.7
HANDOFF_UNCHANGED := vdec_engine=1.4 vdec_top=1.5
handoff_cell = $(or $(HANDOFF_CELL_$(1)),$(call module,$(1)))
# the level whose flow environment writes a level's SDC: its own, or for an
# ECO the level that it fixes
handoff_env = $(if $(filter $(LEVELS),$(1)),$(1),$(2))
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
# the spare cells of each level, listed from its routed DEF, each marked
# used or free by its connections
SPARE_LEVELS := $(filter $(HANDOFF_LEVELS),vdec_engine vdec_top vdec_engine_1ghz vdec_top_1ghz vdec_top_eco2)
SPARE_LEFS_vdec_top = $(B)/vdec_engine/vdec_engine.lef
SPARE_LEFS_vdec_top_1ghz = $(B)/vdec_engine_1ghz/vdec_engine.lef
SPARE_LEFS_vdec_top_eco2 = $(B)/vdec_engine/vdec_engine.lef
HANDOFF_VIEWS += $(foreach level,$(SPARE_LEVELS),$(HANDOFF)/$(level)/$(level)_spares.csv)
# the masks that a fix in metal only changes against its release
MASK_LEVELS := $(filter $(HANDOFF_LEVELS),vdec_top_eco2)
HANDOFF_VIEWS += $(foreach level,$(MASK_LEVELS),$(HANDOFF)/$(level)/$(level)_masks.txt)

# a level's views: its name in the hand-off and its build folder, then its cell
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(B)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(B)/$(1)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(B)/$(1)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(B)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(B)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(B)/$(1)/final.odb flow/handoff_spef.tcl
	@mkdir -p $$(@D)
	tclsh flow/handoff_spef.tcl $(B)/$(1)/final.spef $$* $$@

$(HANDOFF_WORK)/$(1)/sdc.stamp: FORCE | $(B)/$(1)/final.odb $(VIEWS_$(call handoff_env,$(1),$(2)))
	$$(call stamp,$(B)/$(1)/final.odb $(B)/$(1)/final.spef $(VIEWS_$(call handoff_env,$(1),$(2))) flow/handoff_sdc.tcl $(call PNR_COMMON,$(call handoff_env,$(1),$(2))),$(PNR_VERSION))

# the slack of the routed database comes out beside each SDC
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/sdc.stamp
	@echo "$$* SDC of $(1)"
	@mkdir -p $$(@D)
	@$(call pnr_env,$(call handoff_env,$(1),$(2))) $(if $(filter-out $(1),$(call handoff_env,$(1),$(2))),OUT_DIR=$(B)/$(1)) VDEC_MODE=$$* HANDOFF_SDC=$$@ \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)/router_$$*.slack \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/$(1)/sdc_$$*.log flow/handoff_sdc.tcl > /dev/null \
	  || { tail -n 40 $(HANDOFF_WORK)/$(1)/sdc_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_cell,$(level)))))

define spare_list
$(HANDOFF)/$(1)/$(1)_spares.csv: $(B)/$(1)/final.odb flow/spare_check.py flow/settings/$(1).tcl
	@mkdir -p $$(@D)
	$$(SPARE_CHECK) --def $(B)/$(1)/final.def --lef $$(OWN_LEFS) $$(SPARE_LEFS_$(1)) \
	  --settings flow/settings/$(1).tcl --list $$@
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_list,$(level))))

$(HANDOFF)/vdec_top_eco2/vdec_top_eco2_masks.txt: $(B)/vdec_top_eco2/wires.txt flow/eco_masks.py
	@mkdir -p $(@D)
	python3 flow/eco_masks.py --wires $< --gds-start $(B)/vdec_top/final.gds --gds-final $(B)/vdec_top_eco2/final.gds \
	  --layers $(KIT_DIR)/KLayout/asap7.lyp --release 1.2 --out $@

# the list of masks on a fixed top with one cell moved, which must fail
eco-masks-negative: $(B)/vdec_top_eco2/wires.txt
	@mkdir -p $(OWN)/negative
	python3 flow/eco_masks.py --move-one $(B)/vdec_top_eco2/final.gds $(OWN)/negative/masks_moved.gds
	$(call own_expect_failure,python3 flow/eco_masks.py --wires $< --gds-start $(B)/vdec_top/final.gds \
	  --gds-final $(OWN)/negative/masks_moved.gds --release 1.2 --out $(OWN)/negative/masks.txt,a fixed top with one cell moved,masks FAIL: the instances)

# the wiring report on a fixed top whose spare flop moved, which must fail
eco-wires-negative: $(B)/vdec_top_eco2/wires.txt
	@mkdir -p $(OWN)/negative
	sed 's/^\(    - spare_31_flop SDFHx1_ASAP7_75t_L + FIXED ( \)205362 /\1205416 /' $(B)/vdec_top_eco2/final.def \
	  > $(OWN)/negative/wires_moved.def
	@! cmp -s $(B)/vdec_top_eco2/final.def $(OWN)/negative/wires_moved.def
	$(call own_expect_failure,python3 flow/eco_wires.py --start $(B)/vdec_top/final.def --final $(OWN)/negative/wires_moved.def \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --changed $(B)/vdec_top_eco2/changed_nets.txt \
	  --report $(OWN)/negative/wires.txt,a fixed top with a spare flop moved,problem: the cells differ)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff_manifest.py FORCE
	python3 flow/handoff_manifest.py --views $(HANDOFF) --levels $(HANDOFF_LEVELS) --corners $(CORNERS) --modes $(MODES) \
	  --release $(HANDOFF_RELEASE) $(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_CELL_$(level)),--eco $(level)=$(HANDOFF_CELL_$(level)))) \
	  $(foreach level,$(filter $(GRADE_LEVELS),$(HANDOFF_LEVELS)),--grade $(level)=$(call module,$(level))) \
	  $(foreach level,$(filter $(addsuffix =%,$(HANDOFF_LEVELS)),$(HANDOFF_UNCHANGED)),--unchanged $(level)) \
	  $(foreach level,$(SPARE_LEVELS),--spares $(level)) $(foreach level,$(MASK_LEVELS),--masks $(level)) \
	  --run '$(RUN)' --out $@

handoff: $(HANDOFF)/MANIFEST.txt

# read-back in OpenROAD
# for each level and mode, the routed database (its DEF and extraction) is
# timed under the hand-off SDC, then the views are: the netlist with the
# SPEF of each corner, the level's LEF and Liberty beside it, and at the top
# the engine's hand-off views below it. a chip floorplan places the top's LEF
READBACK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
READBACK_LAYOUT_vdec_engine := 1
READBACK_LAYOUT_vdec_engine_1ghz := 1
READBACK_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),database:$(level):$(mode) views:$(level):$(mode))) \
  $(foreach level,$(filter-out vdec_engine vdec_engine_1ghz,$(HANDOFF_LEVELS)),floorplan:$(level):func)
# the engine's hand-off views under each top
readback_engine = $(or $(ENGINE_OF_$(1)),vdec_engine)

readback_env = DESIGN=$(call handoff_cell,$(2)) HANDOFF_NAME=$(2) KIT_DIR=$(KIT_DIR) OUT_DIR=$(5) HANDOFF_DIR=$(4) READBACK=$(1) VDEC_MODE=$(3) \
  LAYOUT_DEF=$(B)/$(2)/final.def LAYOUT_SPEF=$(B)/$(2)/final.spef LAYOUT_CHECK=$(or $(READBACK_LAYOUT_$(2)),0) \
  ENGINE_LEF=$(4)/$(call readback_engine,$(2))/$(call readback_engine,$(2)).lef \
  ENGINE_LIB_SLOW=$(4)/$(call readback_engine,$(2))/$(call readback_engine,$(2))_slow.lib \
  ENGINE_LIB_TYPICAL=$(4)/$(call readback_engine,$(2))/$(call readback_engine,$(2))_typical.lib \
  ENGINE_LIB_FAST=$(4)/$(call readback_engine,$(2))/$(call readback_engine,$(2))_fast.lib \
  DATABASE_SLACK=$(5)/database_$(3).slack ROUTER_SLACK=$(HANDOFF_WORK)/$(2)/router_$(3).slack \
  READBACK_RESULT=$(5)/$(1)_$(3).txt

# a session: kind, level, mode, views folder, work folder
readback_run = $(call readback_env,$(1),$(2),$(3),$(4),$(5)) $(READBACK_RUN) flow/handoff_readback.tcl \
  > $(5)/$(1)_$(3).log 2>&1

# every session runs, and its lines go to readback.txt whatever it gave
define readback_case
rm -f $(HANDOFF_WORK)/$(2)/readback/$(1)_$(3).txt; mkdir -p $(HANDOFF_WORK)/$(2)/readback; \
if $(call readback_run,$(1),$(2),$(3),$(HANDOFF),$(HANDOFF_WORK)/$(2)/readback); then passed=$$((passed + 1)); \
else tail -n 3 $(HANDOFF_WORK)/$(2)/readback/$(1)_$(3).log; failed="$$failed $(1):$(2):$(3)"; fi; \
cat $(HANDOFF_WORK)/$(2)/readback/$(1)_$(3).txt >> $(HANDOFF)/readback.txt 2> /dev/null \
  || echo "$(2) $(3): $(1) session gave no result" >> $(HANDOFF)/readback.txt;
endef

handoff-readback: handoff
	@{ echo "Read-back of the views in build/handoff in $$(openroad -version 2>&1 | head -n 1)"; \
	  grep -h '^commit\|^tree\|^run' $(HANDOFF)/MANIFEST.txt; \
	  echo; } > $(HANDOFF)/readback.txt
	@passed=0; failed=""; \
	$(foreach case,$(READBACK_CASES),$(call readback_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))))) \
	if [ -z "$$failed" ]; then result="readback PASS: $$passed of $(words $(READBACK_CASES)) sessions"; \
	else result="readback FAIL:$$failed"; fi; \
	{ echo; echo "$$result"; } >> $(HANDOFF)/readback.txt; \
	grep -h 'MISMATCH\|gave no result' $(HANDOFF)/readback.txt || true; \
	echo "$$result"; [ -z "$$failed" ]

# the top's LEF, one pin renamed and the outline grown, must fail the floorplan
handoff-readback-negative: handoff
	@mkdir -p $(HANDOFF_WORK)/negative/vdec_top $(HANDOFF_WORK)/negative/readback
	sed -e 's/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1200.000/' -e 's/^\(  PIN\|  END\) sym_valid$$/\1 sym_valid_moved/' \
	  $(HANDOFF)/vdec_top/vdec_top.lef > $(HANDOFF_WORK)/negative/vdec_top/vdec_top.lef
	@! cmp -s $(HANDOFF)/vdec_top/vdec_top.lef $(HANDOFF_WORK)/negative/vdec_top/vdec_top.lef
	$(call expect_failure,$(call readback_run,floorplan,vdec_top,func,$(HANDOFF_WORK)/negative,$(HANDOFF_WORK)/negative/readback) \
	  || ! grep -q MISMATCH $(HANDOFF_WORK)/negative/readback/floorplan_func.txt,a top LEF unlike its layout)

# an SDC that sources a file and reads variables and the environment
handoff-sdc-negative:
	$(call expect_failure,python3 flow/handoff_manifest.py --check-sdc tests/cases/handoff_sdc_unresolved/vdec_top_func.sdc,an SDC that does not stand alone)

# a grade whose LEF has one pin moved against the other grade's
handoff-grade-negative:
	@mkdir -p $(B)/negative/handoff_grade
	$(call expect_failure,python3 flow/handoff_manifest.py --views tests/cases/handoff_grade_lef \
	  --levels vdec_engine vdec_engine_1ghz --corners $(CORNERS) --modes $(MODES) --grade vdec_engine_1ghz=vdec_engine \
	  --out $(B)/negative/handoff_grade/MANIFEST.txt,a grade whose LEF differs from the other grade's)

# views of the ECO written under its hand-off name in place of the cell's
handoff-cell-negative:
	$(call own_expect_failure,python3 flow/handoff_manifest.py --check-cells vdec_top \
	  tests/cases/handoff_cell_renamed/vdec_top_eco1.lef \
	  tests/cases/handoff_cell_renamed/vdec_top_eco1_slow.lib,views that name the cell vdec_top_eco1,2 of 2 views do not name vdec_top)

.PHONY: handoff handoff-readback handoff-readback-negative handoff-sdc-negative handoff-cell-negative handoff-grade-negative

# GDS
# cells stay instances of the kit's layouts, the engines instances of the
# engine's own GDS, and the SRAMs, which have no layout, empty cells
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_vdec_engine = $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_128x64.lef
GDS_LEFS_vdec_top = $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_256x32.lef $(B)/vdec_engine/vdec_engine.lef
GDS_CELLS_vdec_engine = $(KIT_GDS)
GDS_CELLS_vdec_top = $(KIT_GDS) $(B)/vdec_engine/final.gds
GDS_LEFS_vdec_engine_1ghz = $(GDS_LEFS_vdec_engine)
GDS_LEFS_vdec_top_1ghz = $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_256x32.lef $(B)/vdec_engine_1ghz/vdec_engine.lef
GDS_CELLS_vdec_engine_1ghz = $(KIT_GDS)
GDS_CELLS_vdec_top_1ghz = $(KIT_GDS) $(B)/vdec_engine_1ghz/final.gds

# the kit set-up writes these; naming it as their maker keeps make from
# judging them by a listing of the kit folder taken before it ran
$(KIT_LEFS) $(KIT_GDS) $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef: $(KIT_MANIFEST) ;

define gds_stream
$(B)/$(1)/gds.stamp: FORCE | $(B)/$(1)/final.odb $(GDS_CELLS_$(1)) $(GDS_LEFS_$(1))
	$$(call stamp,$(B)/$(1)/final.def $(GDS_CELLS_$(1)) $(GDS_LEFS_$(1)) flow/gds.py)

$(B)/$(1)/final.gds: $(B)/$(1)/gds.stamp
	@echo "GDS of $(1)"
	@python3 flow/gds.py --def $(B)/$(1)/final.def --top $(call module,$(1)) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $$(abspath $(GDS_LEFS_$(1))) --gds $(GDS_CELLS_$(1)) --allow-empty 'fakeram7_' --out $$@ \
	  > $(B)/$(1)/gds.log 2>&1 || { tail -n 20 $(B)/$(1)/gds.log; exit 1; }
	@tail -n 1 $(B)/$(1)/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call gds_stream,$(level))))

include flow/eco.mk
include flow/power.mk

$(foreach stage,$(STAGES),$(eval $(stage)-engine: $(B)/vdec_engine/$(stage).odb))
$(foreach stage,$(STAGES),$(eval $(stage)-top: $(B)/vdec_top/$(stage).odb))
$(foreach stage,$(STAGES),$(eval $(stage)-engine-1ghz: $(B)/vdec_engine_1ghz/$(stage).odb))
$(foreach stage,$(STAGES),$(eval $(stage)-top-1ghz: $(B)/vdec_top_1ghz/$(stage).odb))
views-engine: $(ENGINE_VIEWS)
views-top: $(TOP_VIEWS)
views-engine-1ghz: $(ENGINE_VIEWS_1GHZ)
views-top-1ghz: $(TOP_VIEWS_1GHZ)
gds-engine: $(B)/vdec_engine/final.gds
gds-top: $(B)/vdec_top/final.gds
gds-engine-1ghz: $(B)/vdec_engine_1ghz/final.gds
gds-top-1ghz: $(B)/vdec_top_1ghz/final.gds
floorplan: floorplan-engine
pdn: grid-engine
place: placed-engine

# stage checks: constraints that match nothing, unconstrained endpoints,
# macros and supplies of a saved stage
check-stage-%: $(B)/vdec_engine/%.odb
	@$(call pnr_env,vdec_engine) STAGE=$* $(PNR_RUN) -log $(B)/vdec_engine/check_$*.log flow/check_stage.tcl > /dev/null; \
	status=$$?; grep -h "^check $*:\|^stage check" $(B)/vdec_engine/check_$*.log; exit $$status

# equivalence
# the engine's netlist is proved against its RTL with the scan chains held
# still and their outputs left out
EQUIV_ENGINE = $(EQUIV_RUN) --design vdec_engine --kit $(KIT_DIR) --clock core_clk --constant scan_en=0 --remove-port scan_out

$(B)/vdec_engine/%.export.stamp: FORCE | $(B)/vdec_engine/%.odb
	$(call stamp,$(B)/vdec_engine/$*.odb flow/export_netlist.tcl,$(PNR_VERSION))

$(B)/vdec_engine/%.export.v: $(B)/vdec_engine/%.export.stamp
	@$(call pnr_env,vdec_engine) STAGE=$* $(PNR_RUN) -log $(B)/vdec_engine/export_$*.log flow/export_netlist.tcl > /dev/null \
	  || { tail -n 20 $(B)/vdec_engine/export_$*.log; exit 1; }

equiv-engine: $(B)/vdec_engine/synth.v
	$(EQUIV_ENGINE) --netlist $< --stages $(B)/vdec_engine/stages --work $(B)/vdec_engine/equiv_synth $(RTL_FILES)

equiv-engine-%: $(B)/vdec_engine/%.export.v
	$(EQUIV_ENGINE) --netlist $< --stages $(B)/vdec_engine/stages --work $(B)/vdec_engine/equiv_$* $(RTL_FILES)

# testbench
BENCH_DESIGN ?= design.json

bench:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(B)/bench --models $(MODELS)

# the eight-cell build of the engines, outside sign-off, which can override
# no parameter: the bench sets it by defparam
bench-eight-cell:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(B)/bench_eight_cell --models $(MODELS) \
	  --define VDEC_EIGHT_CELL --run "+test=eight_cell" --run "+test=eight_cell +case=eight_cell_worst"

# clock gates of the SRAMs and programs, outside sign-off
GATE_CHECK := --bench-file tb/vdec_gate_check.sv --bench-file tb/vdec_gate_bind.sv

bench-gates:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(B)/bench_gates/gates --models $(MODELS) $(GATE_CHECK) \
	  --bench-file tb/vdec_gate_tb.sv --top vdec_gate_tb --run ""
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(B)/bench_gates/runs --models $(MODELS) $(GATE_CHECK)

# stopped frames on the top, outside sign-off: a complete frame while
# another channel holds the bus, which the sign-off bench exempts, a beat
# held in the input buffer, and the output held back after a stop
STOP_OUT := $(B)/tests_stop
STOP_TOP := --bench-file tb/vdec_stop_tb.sv --top vdec_stop_tb

bench-stop:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_OUT)/top --models $(MODELS) $(STOP_TOP) \
	  --run "+test=bus_hold +case=stop_bus_wlan" --run "+test=bus_hold +case=stop_bus_dab" --run "+test=held_beat" \
	  --run "+test=backpressure_hold +case=stop_output_hold"

# slow, stopped and noisy next frames, in runs of the sign-off bench
STOP_CASES := stop_slow_dvbs stop_slow_ccsds stop_next_dvbs stop_next_wlan stop_noisy

bench-stop-cases:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_OUT)/cases --models $(MODELS) \
	  $(foreach name,$(STOP_CASES),--run "+test=standards_a +case=$(name)")

bench-stop-eight-cell:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_OUT)/eight_cell --models $(MODELS) \
	  --define VDEC_EIGHT_CELL --run "+test=standards_a +case=stop_noisy_eight_cell"

# a run with one expectation broken on purpose must fail, and print each of
# the given lines: run name, bench arguments, lines
define stop_negative
@mkdir -p $(STOP_OUT)/negative
@log=$(STOP_OUT)/negative/$(1)/run0.log; \
if $(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_OUT)/negative/$(1) --models $(MODELS) $(2) \
  > $(STOP_OUT)/negative/$(1).log 2>&1; then \
  tail -n 3 $$log; echo "$@: $(1) was not caught"; exit 1; \
fi; \
for line in $(3); do \
  if ! grep -q -- "$$line" $$log; then tail -n 5 $$log; echo "$@: $(1) failed without '$$line'"; exit 1; fi; \
  grep -h -m 1 -- "$$line" $$log; \
done; \
echo "$@: $(1) was caught"
endef

# a copy of a case with the last digit of its first expected word changed
define changed_case
@rm -rf $(STOP_OUT)/negative/cases/$(1) && mkdir -p $(STOP_OUT)/negative/cases
@cp -r tests/cases/$(1) $(STOP_OUT)/negative/cases/$(1)
@python3 -c "import sys; p = sys.argv[1]; lines = open(p).read().split(chr(10)); i = next(k for k, l in enumerate(lines) if l and not l.startswith('//')); lines[i] = lines[i][:-1] + ('0' if lines[i][-1] != '0' else '1'); open(p, 'w').write(chr(10).join(lines))" \
  $(STOP_OUT)/negative/cases/$(1)/expect.hex
endef

bench-stop-negative:
	$(call stop_negative,bus_word,$(STOP_TOP) --run "+test=bus_hold +case=stop_bus_wlan +break=word",'ERROR.*channel 0 word 63: got data')
	$(call stop_negative,bus_bound,$(STOP_TOP) --run "+test=bus_hold +case=stop_bus_wlan +bound=1000",'ERROR.*latency: word .* bound 1000')
	$(call stop_negative,bus_hold,$(STOP_TOP) --run "+test=bus_hold +case=stop_bus_dab +break=hold",'ERROR.*held for a span of only')
	$(call stop_negative,bus_frames,$(STOP_TOP) --run "+test=bus_hold +case=stop_bus_dab +break=frames",'ERROR.*FRAMES_OUT of channel 1: read')
	$(call stop_negative,held_status,$(STOP_TOP) --run "+test=held_beat +break=status",'ERROR.*read ENGINE_IDLE 1')
	$(call stop_negative,held_disable,$(STOP_TOP) --run "+test=held_beat +break=disable",'ERROR.*frame of channel 0: word 1 of 1 did not leave' \
	  'ERROR.*FRAMES_IN of channel 0: read 0x00000000' 'ERROR.*FRAME_DONE and PROTOCOL of channels 0 and 2: read')
	$(call stop_negative,held_word,$(STOP_TOP) --run "+test=held_beat +break=word",'ERROR.*frame of channel 0: word 1 is')
	$(call stop_negative,held_early_beat,$(STOP_TOP) --run "+test=held_beat +break=early_beat",'ERROR.*the bus was held for only' \
	  'ERROR.*left the input entries before CHAN_STATUS was read')
	$(call stop_negative,hold_word,$(STOP_TOP) --run "+test=backpressure_hold +case=stop_output_hold +break=word",'ERROR.*channel 0 word 120: got data')
	$(call stop_negative,hold_fifo,$(STOP_TOP) --run "+test=backpressure_hold +case=stop_output_hold +break=fifo",'ERROR.*the engine stopped before step')
	$(call changed_case,stop_next_dvbs)
	$(call stop_negative,case_word,--run "+test=standards_a +case=stop_next_dvbs +cases=$(STOP_OUT)/negative/cases",'ERROR.*channel 0 word 0: got data')
	$(call changed_case,stop_noisy_eight_cell)
	$(call stop_negative,eight_cell_word,--define VDEC_EIGHT_CELL --run "+test=standards_a +case=stop_noisy_eight_cell +cases=$(STOP_OUT)/negative/cases",'ERROR.*channel 2 word 0: got data')

.PHONY: bench-stop bench-stop-cases bench-stop-eight-cell bench-stop-negative

# Every word of the stop cases against the latency bound, the late frame's
# own words included, which the sign-off bench exempts: they wait for their
# frame's later steps. Outside CI, since it fails; the miss stands in
# signoff/pending. The workload's run is the control that passes.
BENCH_LATENCY := python3 flow/bench_latency.py

bench-stop-latency:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_OUT)/latency --models $(MODELS) \
	  --run "+test=workload" $(foreach name,$(STOP_CASES),--run "+test=standards_a +case=$(name)")
	$(BENCH_LATENCY) $(STOP_OUT)/latency/run0.log
	$(BENCH_LATENCY) $(STOP_OUT)/latency/run[1-9].log

.PHONY: bench-stop-latency

# the engine alone in both builds, with stops in a frame's steps, outside
# sign-off
STOP_ENGINE_OUT := $(B)/tests_stop_engine
STOP_ENGINE := --bench-file tb/vdec_engine_stop_tb.sv --top vdec_engine_stop_tb

bench-engine-stop:
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_ENGINE_OUT)/sixteen_cell --models $(MODELS) $(STOP_ENGINE) \
	  --run "+test=stop_noisy" --run "+test=stall" --run "+test=resume"
	$(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_ENGINE_OUT)/eight_cell --models $(MODELS) $(STOP_ENGINE) \
	  --define VDEC_EIGHT_CELL --run "+test=stop_noisy" --run "+test=stall" --run "+test=resume"

# a run with a bad input must fail and print each of the given lines: run
# name, bench arguments, lines
define stop_engine_negative
@mkdir -p $(STOP_ENGINE_OUT)/negative
@log=$(STOP_ENGINE_OUT)/negative/$(1)/run0.log; \
if $(SIM_RUN) --design $(BENCH_DESIGN) --out $(STOP_ENGINE_OUT)/negative/$(1) --models $(MODELS) $(STOP_ENGINE) $(2) \
  > $(STOP_ENGINE_OUT)/negative/$(1).log 2>&1; then \
  tail -n 3 $$log; echo "$@: $(1) was not caught"; exit 1; \
fi; \
for line in $(3); do \
  if ! grep -q -- "$$line" $$log; then tail -n 5 $$log; echo "$@: $(1) failed without '$$line'"; exit 1; fi; \
  grep -h -m 1 -- "$$line" $$log; \
done; \
echo "$@: $(1) was caught"
endef

bench-engine-stop-negative:
	$(call stop_engine_negative,noisy_word,--run "+test=stop_noisy +break_word=23",'ERROR.*both frames: word 23 is')
	$(call stop_engine_negative,eight_cell_noisy_word,--define VDEC_EIGHT_CELL --run "+test=stop_noisy +break_word=12", \
	  'ERROR.*both frames: word 12 is')
	$(call stop_engine_negative,stall_first_word,--run "+test=stall +break_word=10",'ERROR.*first frame alone: word 10 is' \
	  'ERROR.*both frames: word 10 is')
	$(call stop_engine_negative,stall_second_word,--run "+test=stall +break_word=29",'ERROR.*both frames: word 29 is')
	$(call stop_engine_negative,stall_bound,--run "+test=stall +tighten=1100",'ERROR.*first frame: word 1 left .* bound' \
	  'ERROR.*first frame: word 10 left .* bound')
	$(call stop_engine_negative,eight_cell_stall_bound,--define VDEC_EIGHT_CELL --run "+test=stall +tighten=1100", \
	  'ERROR.*first frame: word 10 left .* bound')
	$(call stop_engine_negative,resume_bound,--run "+test=resume +tighten=1", \
	  'ERROR.*end_0. stop 300: first frame: word 1 left 8 cycles .* bound 7')
	$(call stop_engine_negative,eight_cell_resume_word,--define VDEC_EIGHT_CELL --run "+test=resume +break_word=30", \
	  'ERROR.*eight_cell_end_95. stop 350: both frames: word 30 is')

.PHONY: bench-engine-stop bench-engine-stop-negative

signoff-bench-%:
	signoff run -j $(THREADS) signoff/$*.toml --only lock,design,bench --out $(B)/signoff/$*.bench

signoff-coverage-%:
	signoff run -j $(THREADS) signoff/$*.toml --only coverage --out $(B)/signoff/$*.coverage

signoff-mutants-%:
	signoff run -j $(THREADS) signoff/$*.toml --only mutants --out $(B)/signoff/$*.mutants

# sign-off
# the early run judges constraints and taps, the engine's on the DEF of its
# last CI stage and the top's on its synthesized netlist
CI_STAGE := placed

signoff-early-engine: $(B)/vdec_engine/$(CI_STAGE).odb
	signoff run -j $(THREADS) signoff/vdec_engine.toml --early $(B)/vdec_engine/$(CI_STAGE).def

signoff-early-top: $(B)/vdec_top/synth.v
	signoff run -j $(THREADS) signoff/vdec_top.toml --early $(B)/vdec_top/synth.v

signoff-early-engine-1ghz: $(B)/vdec_engine_1ghz/$(CI_STAGE).odb
	signoff run -j $(THREADS) signoff/vdec_engine_1ghz.toml --early $(B)/vdec_engine_1ghz/$(CI_STAGE).def \
	  --out $(B)/signoff/vdec_engine_1ghz.early

signoff-early-top-1ghz: $(B)/vdec_top_1ghz/synth.v
	signoff run -j $(THREADS) signoff/vdec_top_1ghz.toml --early $(B)/vdec_top_1ghz/synth.v --out $(B)/signoff/vdec_top_1ghz.early

signoff-early: signoff-early-engine signoff-early-top signoff-early-engine-1ghz signoff-early-top-1ghz

# every level from its netlist to GDS, then one whole sign-off at a time,
# each grade's engine before its top, since the top's check of levels reads
# the engine's run, and each grade's own checks after its levels, every step
# run whatever the others gave
# SIGNOFF_ARGS=--record writes the figures of a release run to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(B)/vdec_engine/final.gds $(ENGINE_VIEWS) $(B)/vdec_top/final.gds \
  $(B)/vdec_engine_1ghz/final.gds $(ENGINE_VIEWS_1GHZ) $(B)/vdec_top_1ghz/final.gds
	@status=0; \
	signoff run -j $(THREADS) signoff/vdec_engine.toml $(SIGNOFF_ARGS) --out $(B)/signoff/vdec_engine || status=1; \
	signoff run -j $(THREADS) signoff/vdec_top.toml $(SIGNOFF_ARGS) --out $(B)/signoff/vdec_top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run -j $(THREADS) signoff/vdec_engine_1ghz.toml $(SIGNOFF_ARGS) --out $(B)/signoff/vdec_engine_1ghz || status=1; \
	signoff run -j $(THREADS) signoff/vdec_top_1ghz.toml $(SIGNOFF_ARGS) --out $(B)/signoff/vdec_top_1ghz || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz || status=1; \
	exit $$status

# gates on bad cases
size-negative: $(B)/vdec_engine/synth.v
	$(call expect_failure,python3 flow/check_size.py --netlist $< --top vdec_engine --limits tests/cases/size_over/vdec_engine.limits.toml,an engine over its cell ceiling)

check-stage-negative: $(B)/vdec_engine/$(CI_STAGE).odb
	$(call expect_failure,$(call pnr_env,vdec_engine) SDC=tests/cases/unmatched_sdc/vdec_engine.sdc STAGE=$(CI_STAGE) \
	  $(PNR_RUN) -log $(B)/negative/check_stage.log flow/check_stage.tcl,an SDC line that matches nothing)

# one cell of the synthesized engine turns from AND to OR
equiv-negative: $(B)/vdec_engine/synth.v
	@mkdir -p $(B)/negative
	sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $< > $(B)/negative/synth_changed.v
	@! cmp -s $< $(B)/negative/synth_changed.v
	$(call expect_failure,$(EQUIV_ENGINE) --netlist $(B)/negative/synth_changed.v --stages $(B)/vdec_engine/stages \
	  --work $(B)/negative/equiv $(RTL_FILES),a netlist with one gate changed)

negative: kit-check-negative size-negative check-stage-negative equiv-negative

# pin table of the integration notes, from the routed top and its constraints
# one table for each grade, since the core period and the functional scan
# budgets differ
PIN_TABLE_vdec_top := doc/pin_table.inc
PIN_TABLE_vdec_top_1ghz := doc/pin_table_1ghz.inc
PIN_TABLE = python3 flow/pin_table.py --sdc $(SDC_$(1))

pin-table: pin-table-vdec_top pin-table-vdec_top_1ghz

pin-table-vdec_top pin-table-vdec_top_1ghz: pin-table-%:
	$(call PIN_TABLE,$*) --def $(B)/$*/final.def --out $(PIN_TABLE_$*)

# the top and table follow OWN_TOP_SDC and OWN_PIN_TABLE
pin-table-check:
	python3 flow/pin_table.py --sdc $(OWN_TOP_SDC) --def $(call own_def,vdec_top) --check $(OWN_PIN_TABLE)

pin-table-negative:
	$(call expect_failure,$(call PIN_TABLE,vdec_top) --def tests/cases/pin_table_moved/vdec_top.def --check tests/cases/pin_table_moved/pin_table.inc,a table written before a pin moved)

# the grade's table with the functional budget of scan_in[0] to scan_in[17]
# changed back to the 900 MHz grade's 555.5 ps
pin-table-1ghz-negative:
	$(call expect_failure,$(call PIN_TABLE,vdec_top_1ghz) --def tests/cases/pin_table_1ghz_row/vdec_top.def --check tests/cases/pin_table_1ghz_row/pin_table.inc,a grade table with one row changed)

.PHONY: pin-table pin-table-vdec_top pin-table-vdec_top_1ghz pin-table-check pin-table-negative pin-table-1ghz-negative

# continuous integration
# every gate runs, whatever the ones before it did, and the last line counts them
FLOORPLAN_CHECK ?= flow/check_floorplan.py
TEST_GATES := kit kit-check-negative signoff-bench-vdec_engine signoff-bench-vdec_top \
  signoff-coverage-vdec_engine signoff-coverage-vdec_top \
  signoff-mutants-vdec_engine signoff-mutants-vdec_top \
  bench bench-gates bench-stop bench-stop-cases bench-stop-eight-cell bench-stop-negative \
  bench-engine-stop bench-engine-stop-negative \
  synth-engine size-engine size-negative synth-top size-top $(CI_STAGE)-engine kit-check \
  check-stage-$(CI_STAGE) check-stage-negative equiv-engine-$(CI_STAGE) \
  signoff-early-engine signoff-early-top floorplan-check spare-check-engine spare-check-negative spare-used-negative \
  scan-shift-used-negative flat-timing-unclocked-negative \
  reset-check reset-check-negative \
  reset-structure-synth reset-structure-negative check-targets-negative model-tests pin-table-negative pin-table-1ghz-negative \
  check-targets-1ghz-negative handoff-sdc-negative \
  eco-source-negative check-targets-eco-negative handoff-cell-negative

# the 1 GHz grade: its engine through placement and the early sign-off of
# both its levels. the function checks (bench, coverage, mutants) run once,
# on the RTL and testbench that both grades share
TEST_GATES += synth-engine-1ghz $(CI_STAGE)-engine-1ghz signoff-early-engine-1ghz synth-top-1ghz signoff-early-top-1ghz \
  handoff-grade-negative

# the model, the case generator and the memory map
model-tests:
	python3 -m pytest -q tests

# pictures of the routed layouts, as committed in runs/
image-%: $(B)/%/final.odb
	@$(call pnr_env,$*) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(B)/$*/image.log \
	  || { tail -n 20 $(B)/$*/image.log; exit 1; }
	cp $(B)/$*/$(call module,$*).png runs/$*_routed.png

.PHONY: model-tests

floorplan-check: $(B)/vdec_engine/$(CI_STAGE).odb
	python3 $(FLOORPLAN_CHECK) --def $(B)/vdec_engine/$(CI_STAGE).def --settings flow/settings/vdec_engine.tcl --kit $(KIT_DIR)

# the tops' mutants, the longest gates, each run beside the others
SIDE_GATES := signoff-mutants-vdec_top
MAIN_GATES := $(filter-out $(SIDE_GATES),$(TEST_GATES))

test:
	@mkdir -p $(B); \
	run_gates() { \
	  for gate in "$$@"; do \
	    echo "=== $$gate"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$gate; then \
	      echo "PASS $$gate ($$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "FAIL $$gate ($$(( $$(date +%s) - start )) s)"; \
	    fi; \
	  done; \
	}; \
	sides=""; \
	for gate in $(SIDE_GATES); do run_gates $$gate > $(B)/test_side_$$gate.log 2>&1 & sides="$$sides $$!"; done; \
	run_gates $(MAIN_GATES) | tee $(B)/test_main.log; \
	wait $$sides; \
	echo "=== beside the others: $(SIDE_GATES)"; \
	cat $(foreach gate,$(SIDE_GATES),$(B)/test_side_$(gate).log); \
	results=$$(cat $(B)/test_main.log $(foreach gate,$(SIDE_GATES),$(B)/test_side_$(gate).log) | grep -E '^(PASS|FAIL) [a-z0-9_-]+ \([0-9]+ s\)$$'); \
	passed=$$(echo "$$results" | grep -c '^PASS'); \
	failed=$$(echo "$$results" | grep -c '^FAIL'); \
	expected=$(words $(TEST_GATES)); \
	if [ $$((passed + failed)) -ne $$expected ]; then \
	  echo "$$((passed + failed)) of $$expected gates reported"; failed=$$((failed + expected - passed - failed)); \
	fi; \
	if [ $$failed -gt 0 ]; then echo "failed: $$(echo "$$results" | grep '^FAIL' | cut -d' ' -f2 | tr '\n' ' ')"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(foreach level,$(LEVELS),$(B)/$(level)) $(B)/kit $(B)/bench $(B)/signoff $(B)/handoff $(B)/handoff_work

.PHONY: help kit kit-check kit-check-negative synth-engine synth-top size-engine size-top $(foreach level,$(LEVELS),size-$(level)) \
  $(foreach stage,$(STAGES),$(stage)-engine $(stage)-top) views-engine views-top gds-engine gds-top floorplan pdn place equiv-engine \
  bench bench-eight-cell bench-gates signoff-early signoff-early-engine signoff-early-top signoff floorplan-check test clean \
  size-negative check-stage-negative equiv-negative negative

# own checks
# flat timing, scan shift, reset simulation and the targets that sign-off
# does not measure. OWN_STAGE picks the layouts: final (the flow's routed
# netlists and extraction), signoff (sign-off's export and extraction) or
# placed (placement estimates with ideal clocks, before routing)
OWN_STAGE ?= final
OWN_CORNERS := slow fast
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF

# the levels that the checks read: their build folders, sign-off
# configurations and runs, constraints, settings and pin table, the sources
# and testbenches, and where the results go. the defaults are the 900 MHz
# grade's, own-checks-eco sets them for a fix made by the ECO stages and
# own-checks-1ghz for the 1 GHz grade
OWN_ENGINE := vdec_engine
OWN_ENGINE_CONFIG := signoff/vdec_engine.toml
OWN_TOP := vdec_top
OWN_TOP_CONFIG := signoff/vdec_top.toml
OWN_TOP_SIGNOFF := $(B)/signoff/vdec_top
OWN_TOP_SDC := constraints/vdec_top.sdc
OWN_TOP_SETTINGS := flow/settings/vdec_top.tcl
OWN_PIN_TABLE := doc/pin_table.inc
OWN_TB := tb
OWN_SOURCE :=
OWN_TARGETS :=
OWN := $(B)/own

# the checks name the levels by their role, vdec_engine and vdec_top
OWN_LEVELS := vdec_engine vdec_top
own_folder_vdec_engine = $(B)/$(OWN_ENGINE)
own_folder_vdec_top = $(B)/$(OWN_TOP)
own_signoff_vdec_engine = $(B)/signoff/$(OWN_ENGINE)
own_signoff_vdec_top = $(OWN_TOP_SIGNOFF)

own_netlist_final = $(own_folder_$(1))/final.v
own_netlist_signoff = $(own_signoff_$(1))/layout/final.v
own_netlist_placed = $(OWN)/flat/$(1)/placed.v
own_spef_final = $(own_folder_$(1))/final.spef
own_spef_signoff = $(own_signoff_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
own_spef_placed = $(OWN)/flat/$(1)/$(2).spef
own_def_final = $(own_folder_$(1))/final.def
own_def_signoff = $(own_signoff_$(1))/layout/final.def
own_def_placed = $(own_folder_$(1))/placed.def
own_netlist = $(call own_netlist_$(OWN_STAGE),$(1))
own_spef = $(call own_spef_$(OWN_STAGE),$(1),$(2))
own_def = $(call own_def_$(OWN_STAGE),$(1))
OWN_CLOCKS = $(if $(filter placed,$(OWN_STAGE)),ideal,propagated)

# a bad case from tests/cases must fail, and for the reason that it was made for
define own_expect_failure
@mkdir -p $(OWN)/negative
@if $(1) > $(OWN)/negative/$@.log 2>&1; then \
  cat $(OWN)/negative/$@.log; echo "$@: $(2) was not caught"; exit 1; \
elif grep -q -- '$(3)' $(OWN)/negative/$@.log; then \
  grep -- '$(3)' $(OWN)/negative/$@.log | head -n 3; echo "$@: $(2) was caught"; \
else \
  tail -n 5 $(OWN)/negative/$@.log; echo "$@: $(2) failed for another reason"; exit 1; \
fi
endef

# placement estimates
define own_estimate
$(OWN)/flat/$(1)/placed.v $(OWN)/flat/$(1)/slow.spef $(OWN)/flat/$(1)/fast.spef &: $(own_folder_$(1))/placed.odb
	@mkdir -p $(OWN)/flat/$(1)
	@KIT_DIR=$(KIT_DIR) LEVEL_DIR=$(own_folder_$(1)) STAGE=placed FLAT_DIR=$(OWN)/flat/$(1) \
	  $(PNR_RUN) -log $(OWN)/flat/$(1)/parasitics.log flow/flat_parasitics.tcl > /dev/null \
	  || { tail -n 20 $(OWN)/flat/$(1)/parasitics.log; exit 1; }
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call own_estimate,$(level))))

# flat timing
# one session for each mode and corner, with the engine netlist linked into
# each of the four instances
flat_run = VDEC_MODE=$(1) CORNER=$(2) SDC=$(3) FLAT_CLOCKS=$(OWN_CLOCKS) FLAT_REPORT=$(4)/$(1).$(2).txt \
  FLAT_TOP_NETLIST=$(call own_netlist,vdec_top) FLAT_ENGINE_NETLIST=$(call own_netlist,vdec_engine) \
  FLAT_TOP_SPEF=$(call own_spef,vdec_top,$(2)) FLAT_ENGINE_SPEF=$(call own_spef,vdec_engine,$(2)) KIT_DIR=$(KIT_DIR) \
  $(PNR_RUN) -log $(4)/$(1).$(2).log flow/flat_timing.tcl > /dev/null

define flat_case
if $(call flat_run,$(1),$(2),$(OWN_TOP_SDC),$(OWN)/flat); then passed=$$((passed + 1)); fi; \
grep -h "^flat timing $(1) $(2)\( clock\| reference\)\?:" $(OWN)/flat/$(1).$(2).log \
  || { tail -n 3 $(OWN)/flat/$(1).$(2).log; echo "flat timing $(1) $(2): FAIL, no result"; };
endef

flat-timing: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	@mkdir -p $(OWN)/flat
	@passed=0; \
	$(foreach mode,func shift,$(foreach corner,$(OWN_CORNERS),$(call flat_case,$(mode),$(corner)))) \
	if [ $$passed -eq 4 ]; then echo "flat timing PASS: 4 of 4 mode and corner runs ($(OWN_STAGE))"; \
	else echo "flat timing FAIL: $$passed of 4 mode and corner runs pass ($(OWN_STAGE))"; exit 1; fi

flat-timing-negative: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	@mkdir -p $(OWN)/negative/flat
	$(call own_expect_failure,$(call flat_run,func,slow,tests/cases/flat_timing_uncertainty/vdec_top.sdc,$(OWN)/negative/flat) \
	  || { cat $(OWN)/negative/flat/func.slow.log; false; },setup misses across the levels,FAIL setup WNS -)

# one path in functional mode at the slow corner, named by FLAT_PATH_TO and
# FLAT_PATH_THROUGH, in flat timing and in the flow's database of the top
flat-path: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	@test -n "$(FLAT_PATH_TO)" || { echo "flat path: FLAT_PATH_TO is not set"; exit 1; }
	@mkdir -p $(OWN)/flat_path
	@FLAT_PATH_TO='$(FLAT_PATH_TO)' FLAT_PATH_THROUGH='$(FLAT_PATH_THROUGH)' \
	  $(call flat_run,func,slow,$(OWN_TOP_SDC),$(OWN)/flat_path) || true
	@grep -h "^flat timing func slow path:" $(OWN)/flat_path/func.slow.log \
	  || { tail -n 3 $(OWN)/flat_path/func.slow.log; exit 1; }
	@if [ "$(OWN_STAGE)" = final ]; then \
	  $(call pnr_env,$(OWN_TOP)) STAGE=final CLASS_PATH_TO='$(FLAT_PATH_TO)' CLASS_PATH_THROUGH='$(FLAT_PATH_THROUGH)' \
	    $(PNR_RUN) -log $(OWN)/flat_path/classes.log flow/path_classes.tcl > /dev/null \
	    || { tail -n 20 $(OWN)/flat_path/classes.log; exit 1; }; \
	  grep -h "^named path" $(B)/$(OWN_TOP)/final.classes.txt | sed 's/^/flow: /'; \
	fi

# a clock that reaches no register fails the clock arrival report
flat-timing-clock-negative: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	@mkdir -p $(OWN)/negative/flat
	$(call own_expect_failure,$(call flat_run,func,fast,tests/cases/flat_timing_idle_clock/vdec_top.sdc,$(OWN)/negative/flat) \
	  || { cat $(OWN)/negative/flat/func.fast.log; false; },a clock without sinks,idle_clk reaches no register)

# an output budget whose reference register has no clock arrival
flat-timing-reference-negative: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	@mkdir -p $(OWN)/negative/flat
	$(call own_expect_failure,$(call flat_run,func,slow,tests/cases/flat_timing_reference_unclocked/vdec_top.sdc,$(OWN)/negative/flat) \
	  || { cat $(OWN)/negative/flat/func.slow.log; false; },a reference register without a clock,has no max arrival of core_clk)

# the gap check of flat timing (flow/timing_gaps.tcl) on a small netlist
FLAT_USED_CASE := tests/cases/spare_flop_used_unclocked

flat-timing-unclocked-negative:
	@mkdir -p $(OWN)/negative/gaps
	$(call own_expect_failure,CORNER=slow GAPS_TOP=vdec_top GAPS_NETLIST=$(FLAT_USED_CASE)/vdec_top.v \
	  GAPS_SDC=$(FLAT_USED_CASE)/vdec_top.sdc GAPS_REPORT=$(OWN)/negative/gaps/vdec_top.gaps.txt \
	  $(PNR_RUN) -log $(OWN)/negative/gaps/vdec_top.log \
	  flow/check_gaps.tcl,a used spare flop on its tied clock,used spare flop spare_0_flop has no clock)

# scan shift
# the top's netlist and chains follow OWN_TOP, or are given alone
SCAN_TOP_NETLIST = $(call own_netlist,vdec_top)
SCAN_TOP_CHAINS = $(own_folder_vdec_top)/scan_chains.txt
SCAN_CELLS = --kit-cells $(KIT_DIR)/verilog/stdcell --models $(MODELS) --bench $(OWN_TB)/vdec_scan_tb.sv --run "$(SIM_RUN)"
SCAN_SHIFT = python3 flow/scan_shift.py --top-netlist $(SCAN_TOP_NETLIST) --engine-netlist $(call own_netlist,vdec_engine) \
  --top-chains $(SCAN_TOP_CHAINS) --engine-chains $(own_folder_vdec_engine)/scan_chains.txt $(SCAN_CELLS)

scan-shift: $(SCAN_TOP_NETLIST) $(call own_netlist,vdec_engine) $(OWN_SOURCE)
	$(SCAN_SHIFT) --out $(OWN)/scan

scan-shift-negative: $(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level)))
	$(call own_expect_failure,$(SCAN_SHIFT) --out $(OWN)/negative/scan \
	  --adjust tests/cases/scan_length_off_by_one/adjust.txt,chain lengths one flop off,scan shift FAIL: 2 of 19 chains)

SCAN_USED_CASE := tests/cases/spare_flop_used_unchained

scan-shift-used-negative:
	$(call own_expect_failure,python3 flow/scan_shift.py --top-netlist $(SCAN_USED_CASE)/vdec_top.v \
	  --engine-netlist $(SCAN_USED_CASE)/vdec_engine.v --top-chains $(SCAN_USED_CASE)/vdec_top_chains.txt \
	  --engine-chains $(SCAN_USED_CASE)/vdec_engine_chains.txt $(SCAN_CELLS) \
	  --out $(OWN)/negative/scan_used,a used spare flop left off the chains,spare flop spare_0_flop is used)

# reset simulation
RESET_CHECK = python3 flow/reset_check.py --design $(BENCH_DESIGN) --bench $(OWN_TB)/vdec_reset_tb.sv --models $(MODELS) \
  --run "$(SIM_RUN)"

reset-check: $(OWN_SOURCE)
	$(RESET_CHECK) --out $(OWN)/reset

reset-check-negative:
	$(call own_expect_failure,$(RESET_CHECK) --out $(OWN)/negative/reset \
	  --plusargs tests/cases/reset_core_skipped/plusargs.txt,a power-up without core reset,sym_ready unknown)

# reset structure
# the synthesized netlist in CI, the layout's netlist with the own checks
reset-structure-synth: $(B)/vdec_top/synth.v
	python3 flow/reset_structure.py --netlist $<

reset-structure: $(call own_netlist,vdec_top)
	python3 flow/reset_structure.py --netlist $<

reset-structure-negative:
	$(call expect_failure,python3 flow/reset_structure.py --netlist tests/cases/reset_async_fanout/netlist.v,a capture flop that reaches synchronous logic)

# targets
OWN_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef

check-targets:
	python3 flow/check_targets.py --engine-def $(call own_def,vdec_engine) --top-def $(call own_def,vdec_top) \
	  --lef $(OWN_LEFS) $(own_folder_vdec_engine)/vdec_engine.lef \
	  --engine-report $(own_signoff_vdec_engine)/report.json --top-report $(own_signoff_vdec_top)/report.json $(OWN_TARGETS)

check-targets-negative:
	$(call own_expect_failure,python3 flow/check_targets.py --pending /dev/null \
	  --engine-def tests/cases/targets_miss/vdec_engine.def --top-def tests/cases/targets_miss/vdec_top.def \
	  --lef $(OWN_LEFS) tests/cases/targets_miss/vdec_engine.lef \
	  --engine-report tests/cases/targets_miss/engine_report.json \
	  --top-report tests/cases/targets_miss/top_report.json,a layout that misses six targets,targets FAIL: 6 of 7 missed)

# spare cells
# every design cell has a complete set of spares within the distance of
# its level's settings, on the placed engine in CI
SPARE_CHECK = python3 flow/spare_check.py

spare-check-engine: $(B)/vdec_engine/placed.odb
	$(SPARE_CHECK) --def $(B)/vdec_engine/placed.def --lef $(OWN_LEFS) --settings flow/settings/vdec_engine.tcl

# the top's settings follow OWN_TOP: an ECO's file adds the distance for
# cells near the sets that the fix used
spare-check:
	@failed=0; \
	$(SPARE_CHECK) --def $(call own_def,vdec_engine) --lef $(OWN_LEFS) \
	  --settings flow/settings/$(OWN_ENGINE).tcl || failed=1; \
	$(SPARE_CHECK) --def $(call own_def,vdec_top) --lef $(OWN_LEFS) $(own_folder_vdec_engine)/vdec_engine.lef \
	  --settings flow/settings/$(OWN_TOP).tcl || failed=1; \
	exit $$failed

spare-check-negative:
	$(call own_expect_failure,$(SPARE_CHECK) --def tests/cases/spare_set_incomplete/vdec_engine.def --lef $(OWN_LEFS) \
	  --settings flow/settings/vdec_engine.tcl,a set without its flop,spare check FAIL: 1 of 3 design cells)

spare-used-negative:
	$(call own_expect_failure,$(SPARE_CHECK) --def tests/cases/spare_set_used/vdec_top.def --lef $(OWN_LEFS) \
	  --settings tests/cases/spare_set_used/settings.tcl,a used set counted as free,spare check FAIL: 2 of 2 design cells near)

# every check runs, whatever the ones before it gave
OWN_CHECKS := flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS: $(OWN_CHECKS)"

# the same checks on the fix of release 1.3: its routed top, its run, its
# patched sources and testbenches, and its chains
OWN_ECO = OWN_TOP=vdec_top_eco2 OWN_TOP_CONFIG=signoff/vdec_top_eco2.toml OWN_TOP_SIGNOFF=$(B)/signoff/vdec_top_eco2 \
  BENCH_DESIGN=$(B)/vdec_top_eco2/src/design.json OWN_TB=$(B)/vdec_top_eco2/src/tb OWN_SOURCE=eco-src \
  OWN_TARGETS="--eco eco2" OWN=$(B)/own_eco2

own-checks-eco:
	@if $(MAKE) --no-print-directory own-checks $(OWN_ECO); then echo "own checks of vdec_top_eco2 PASS"; \
	else echo "own checks of vdec_top_eco2 FAIL"; exit 1; fi

# the same checks on the 1 GHz grade: its layouts, runs, constraints,
# settings, limits and pin table, with the RTL and testbenches of both grades
OWN_TARGETS_1GHZ := --grade 1ghz --engine-settings flow/settings/vdec_engine_1ghz.tcl \
  --top-settings flow/settings/vdec_top_1ghz.tcl --engine-limits signoff/vdec_engine_1ghz.limits.toml \
  --top-limits signoff/vdec_top_1ghz.limits.toml
OWN_1GHZ = OWN_ENGINE=vdec_engine_1ghz OWN_ENGINE_CONFIG=signoff/vdec_engine_1ghz.toml \
  OWN_TOP=vdec_top_1ghz OWN_TOP_CONFIG=signoff/vdec_top_1ghz.toml OWN_TOP_SIGNOFF=$(B)/signoff/vdec_top_1ghz \
  OWN_TOP_SDC=constraints/vdec_top_1ghz.sdc OWN_TOP_SETTINGS=flow/settings/vdec_top_1ghz.tcl \
  OWN_PIN_TABLE=doc/pin_table_1ghz.inc BENCH_DESIGN=designs/vdec_top_1ghz.json \
  OWN_TARGETS="$(OWN_TARGETS_1GHZ)" OWN=$(B)/own_1ghz

own-checks-1ghz:
	@if $(MAKE) --no-print-directory own-checks $(OWN_1GHZ); then echo "own checks of the 1 GHz grade PASS"; \
	else echo "own checks of the 1 GHz grade FAIL"; exit 1; fi

own-negative: flat-timing-negative flat-timing-clock-negative flat-timing-reference-negative flat-timing-unclocked-negative \
  scan-shift-negative scan-shift-used-negative reset-check-negative reset-structure-negative check-targets-negative \
  check-targets-eco-negative check-targets-1ghz-negative ir-check-negative ir-split-negative spare-check-negative spare-used-negative \
  eco-masks-negative eco-wires-negative eco-route-check-negative pin-table-negative pin-table-1ghz-negative

# the 1 GHz grade's keys and files, on the same layouts with drops that fit
# the 900 MHz grade's split but not the grade's 0.4% in the engine
check-targets-1ghz-negative:
	$(call own_expect_failure,python3 flow/check_targets.py --pending /dev/null $(OWN_TARGETS_1GHZ) \
	  --engine-def tests/cases/targets_miss/vdec_engine.def --top-def tests/cases/targets_miss/vdec_top.def \
	  --lef $(OWN_LEFS) tests/cases/targets_miss/vdec_engine.lef \
	  --engine-report tests/cases/targets_grade_split/engine_report.json \
	  --top-report tests/cases/targets_grade_split/top_report.json,the grade on drops over its engine share,MISS targets-ir-drop-1ghz)

# an ECO's keys, on the same case: the engine's utilization is left out,
# so five of six are missed
ECO_TARGETS_MISSED := targets FAIL: 5 of 6 missed (targets-channel-width-eco1, targets-outline-aspect-eco1,

check-targets-eco-negative:
	$(call own_expect_failure,python3 flow/check_targets.py --pending /dev/null --eco eco1 \
	  --engine-def tests/cases/targets_miss/vdec_engine.def --top-def tests/cases/targets_miss/vdec_top.def \
	  --lef $(OWN_LEFS) tests/cases/targets_miss/vdec_engine.lef \
	  --engine-report tests/cases/targets_miss/engine_report.json \
	  --top-report tests/cases/targets_miss/top_report.json,the ECO on a layout that misses five of its targets,$(ECO_TARGETS_MISSED))

.PHONY: flat-timing flat-timing-negative flat-timing-clock-negative flat-timing-unclocked-negative scan-shift scan-shift-negative \
  scan-shift-used-negative reset-check reset-check-negative reset-structure-synth reset-structure reset-structure-negative \
  check-targets check-targets-negative check-targets-eco-negative check-targets-1ghz-negative flat-timing-reference-negative \
  spare-check-engine spare-check spare-check-negative \
  spare-used-negative eco-masks-negative eco-wires-negative own-checks own-checks-eco own-checks-1ghz own-negative

# static drop across the levels
# the top's grid with each engine drawn over its supply pins as its own
# sign-off run draws them, read from the sign-off runs of both levels
IR_TOP_SIGNOFF ?= $(OWN_TOP_SIGNOFF)
IR_ENGINE_SIGNOFF ?= $(own_signoff_vdec_engine)
IR_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
IR_LAYOUT = --def $(call own_def,vdec_top) --engine-lef $(own_folder_vdec_engine)/vdec_engine.lef \
  --settings $(OWN_TOP_SETTINGS) --config $(OWN_TOP_CONFIG) \
  --kit $(KIT_DIR) --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
IR_CHECK_ARGS = $(IR_LAYOUT) --engine-config $(OWN_ENGINE_CONFIG) \
  --engine-settings flow/settings/$(OWN_ENGINE).tcl --lef $(OWN_LEFS) \
  --top-power $(IR_TOP_SIGNOFF)/power/instances.tsv --engine-ir $(IR_ENGINE_SIGNOFF)/ir
IR_CHECK = python3 flow/ir_check.py $(IR_CHECK_ARGS) --run "$(IR_RUN)"

ir-check:
	$(IR_CHECK) --engine-report $(IR_ENGINE_SIGNOFF)/report.json --out $(OWN)/ir

ir-check-negative:
	$(call own_expect_failure,$(IR_CHECK) --engine-report tests/cases/ir_engine_overload/engine_report.json \
	  --out $(OWN)/negative/ir,an engine drawing ten times its power,MISS VDD engine pins)

# where the engines' current enters the grid in the top's sign-off analysis
ir-mechanism:
	python3 flow/ir_mechanism.py $(IR_LAYOUT) --ir $(IR_TOP_SIGNOFF)/ir --engine-def $(own_folder_vdec_engine)/final.def \
	  --out $(OWN)/ir_mechanism.txt

# the drop at the worst nodes split by layer in both models, and what a
# remedy's resistances would take off
IR_SPLIT = python3 flow/ir_split.py --check-args '$(IR_CHECK_ARGS) --engine-report $(IR_ENGINE_SIGNOFF)/report.json' \
  --jobs $(IR_SPLIT_JOBS) --threads 2
IR_SPLIT_JOBS ?= 4
IR_REMEDY ?=

ir-split:
	$(IR_SPLIT) $(foreach remedy,$(IR_REMEDY),--remedy '$(subst +, ,$(remedy))') --out $(OWN)/ir_split

ir-split-negative:
	$(call own_expect_failure,$(IR_SPLIT) --models point --nets VSS --groups M8 --out $(OWN)/negative/ir_split,\
	  a split of M8 alone,ir split FAIL: the shares miss)

.PHONY: ir-check ir-check-negative ir-mechanism ir-split ir-split-negative
