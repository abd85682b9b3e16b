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
LEVELS := vdec_engine vdec_top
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
	@echo "make kit | synth-engine synth-top | floorplan pdn place | equiv-engine | bench | test | signoff-early | signoff"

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

# synthesis
SDC_vdec_engine := constraints/vdec_engine.sdc
SDC_vdec_top := constraints/vdec_top.sdc
BLACKBOX_vdec_top := vdec_engine

define synthesis
$(B)/$(1)/synth.stamp: FORCE | $(KIT_MANIFEST)
	$$(call stamp,$(RTL_FILES) $(SDC_$(1)) $(SYNTH_SCRIPT) $(KIT_MANIFEST),$(SYNTH_VERSION) $(BLACKBOX_$(1)))

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	@echo "synthesis of $(1)"
	@start=$$$$(date +%s); \
	DESIGN=$(1) OUT_DIR=$(B)/$(1) SDC=$(SDC_$(1)) BLACKBOX="$(BLACKBOX_$(1))" RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(B)/$(1)/synth.log 2>&1 || { tail -n 40 $(B)/$(1)/synth.log; exit 1; }; \
	echo "synthesis of $(1): $$$$(( $$$$(date +%s) - start )) s" >> $(B)/$(1)/synth.log
	@tail -n 1 $(B)/$(1)/synth.log
	@$(SYNTH_SUMMARY) $(B)/$(1)/synth.log

size-$(1): $(B)/$(1)/synth.v
	python3 flow/check_size.py --netlist $$< --top $(1) --limits signoff/$(1).limits.toml --report $(B)/$(1)/synth.size.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

synth-engine: $(B)/vdec_engine/synth.v
synth-top: $(B)/vdec_top/synth.v
size-engine: size-vdec_engine
size-top: size-vdec_top

# place and route
# each stage reads the database of the one before it from build/LEVEL and
# saves its own there, as odb and DEF
STAGES := floorplan scan grid global repair placed
INPUT_floorplan := synth.v
INPUT_scan := floorplan.odb
INPUT_grid := scan.odb
INPUT_global := grid.odb
INPUT_repair := global.odb
INPUT_placed := repair.odb
SCRIPTS_floorplan_vdec_engine := flow/engine_floorplan.tcl
SCRIPTS_floorplan_vdec_top := flow/top_floorplan.tcl
SCRIPTS_scan := flow/scan_swap.tcl
SCRIPTS_grid_vdec_engine := flow/engine_grid.tcl
SCRIPTS_grid_vdec_top := flow/top_grid.tcl
SCRIPTS_global := flow/global_place.tcl flow/scan_stitch.tcl
SCRIPTS_repair := flow/repair.tcl
SCRIPTS_placed := flow/detail_place.tcl
PNR_COMMON = flow/common.tcl flow/settings/$(1).tcl $(SDC_$(1)) $(KIT_MANIFEST)
scripts = $(or $(SCRIPTS_$(2)_$(1)),$(SCRIPTS_$(2)))

ENGINE_VIEWS := $(B)/vdec_engine/vdec_engine.lef $(B)/vdec_engine/vdec_engine_slow.lib
VIEWS_vdec_top := $(ENGINE_VIEWS)

pnr_env = DESIGN=$(1) OUT_DIR=$(B)/$(1) NETLIST=$(B)/$(1)/synth.v SDC=$(SDC_$(1)) VDEC_MODE=func CORNER=slow \
  $(if $(PNR_HOOKS),PNR_HOOKS=$(PNR_HOOKS)) \
  $(if $(VIEWS_$(1)),ENGINE_LEF=$(word 1,$(VIEWS_$(1))) ENGINE_LIB=$(word 2,$(VIEWS_$(1))))

define pnr_stage
$(B)/$(1)/$(2).stamp: FORCE | $(B)/$(1)/$(INPUT_$(2)) $(VIEWS_$(1))
	$$(call stamp,$(B)/$(1)/$(INPUT_$(2)) $(VIEWS_$(1)) $(call scripts,$(1),$(2)) $(call PNR_COMMON,$(1)),$(PNR_VERSION))

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	@echo "$(2) of $(1)"
	@$(call pnr_env,$(1)) $(PNR_RUN) -log $(B)/$(1)/$(2).log $(firstword $(call scripts,$(1),$(2))) > /dev/null \
	  || { tail -n 40 $(B)/$(1)/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call pnr_stage,$(level),$(stage)))))

$(B)/vdec_engine/abstract.stamp: FORCE | $(B)/vdec_engine/placed.odb
	$(call stamp,$(B)/vdec_engine/placed.odb flow/abstract.tcl $(call PNR_COMMON,vdec_engine),$(PNR_VERSION))

$(ENGINE_VIEWS) &: $(B)/vdec_engine/abstract.stamp
	@echo "abstract of vdec_engine"
	@$(call pnr_env,vdec_engine) $(PNR_RUN) -log $(B)/vdec_engine/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -n 40 $(B)/vdec_engine/abstract.log; exit 1; }

$(foreach stage,$(STAGES),$(eval $(stage)-engine: $(B)/vdec_engine/$(stage).odb))
$(foreach stage,$(STAGES),$(eval $(stage)-top: $(B)/vdec_top/$(stage).odb))
abstract-engine: $(ENGINE_VIEWS)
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

signoff-bench-%:
	signoff run -j $(THREADS) signoff/$*.toml --only lock,design,bench --out $(B)/signoff/$*.bench

# sign-off
# the early run judges constraints and taps, the engine's on the DEF of its
# last CI stage and the top's on its synthesized netlist
CI_STAGE := placed

signoff-early-engine: $(B)/vdec_engine/$(CI_STAGE).odb
	signoff run -j $(THREADS) signoff/vdec_engine.toml --early $(B)/vdec_engine/$(CI_STAGE).def

signoff-early-top: $(B)/vdec_top/synth.v
	signoff run -j $(THREADS) signoff/vdec_top.toml --early $(B)/vdec_top/synth.v

signoff-early: signoff-early-engine signoff-early-top

# until routing and the top's layout exist, this builds what there is and
# sign-off fails at the rest
signoff: $(B)/vdec_engine/placed.odb $(ENGINE_VIEWS) $(B)/vdec_top/synth.v
	signoff run -j $(THREADS) signoff/vdec_engine.toml
	signoff run -j $(THREADS) signoff/vdec_top.toml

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

# continuous integration
# every gate runs, whatever the ones before it did, and the last line counts them
FLOORPLAN_CHECK ?= flow/check_floorplan.py
TEST_GATES := kit kit-check-negative signoff-bench-vdec_engine signoff-bench-vdec_top \
  bench synth-engine size-engine size-negative synth-top size-top $(CI_STAGE)-engine kit-check \
  check-stage-$(CI_STAGE) check-stage-negative equiv-engine-$(CI_STAGE) \
  signoff-early-engine signoff-early-top floorplan-check

floorplan-check: $(B)/vdec_engine/$(CI_STAGE).odb
	python3 $(FLOORPLAN_CHECK) --def $(B)/vdec_engine/$(CI_STAGE).def --settings flow/settings/vdec_engine.tcl --kit $(KIT_DIR)

test:
	@passed=0; failed=0; failures=""; \
	for gate in $(TEST_GATES); do \
	  echo "=== $$gate"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$gate; then \
	    passed=$$((passed + 1)); echo "PASS $$gate ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$gate"; echo "FAIL $$gate ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(foreach level,$(LEVELS),$(B)/$(level)) $(B)/kit $(B)/bench $(B)/signoff

.PHONY: help kit kit-check kit-check-negative synth-engine synth-top size-engine size-top $(foreach level,$(LEVELS),size-$(level)) \
  $(foreach stage,$(STAGES),$(stage)-engine $(stage)-top) abstract-engine floorplan pdn place equiv-engine \
  bench signoff-early signoff-early-engine signoff-early-top signoff floorplan-check test clean \
  size-negative check-stage-negative equiv-negative negative
