# ==============================================================================
# Makefile: combiner build flow
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
BUILD        := build/flow
TERMS        ?= 5
THREADS      ?= 8
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

ORFS_WORK    := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/combiner/base
ORFS_MAKE    := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(CURDIR) \
                VERILOG_FILES="$(abspath $(VERILOG_FILES))" TERMS=$(TERMS) NUM_CORES=$(THREADS)

OPENROAD     := openroad -exit -no_init -threads $(THREADS)
FLOW_ENV     := PROJECT_ROOT=$(CURDIR) BUILD=$(BUILD) THREADS=$(THREADS) \
                FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

.PHONY: all synth floorplan scan pdn global_place stitch place flow-ci \
        check-floorplan check-floorplan-bad ci-check-bad stage-report layout-image layout-image-routed \
        layout-image-release FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds a hash of a stage's inputs and is rewritten only when that hash
# changes, so a stage reruns on changed content and never on a touched date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "$(1): inputs changed" ; fi
endef

STAGES       := floorplan scan pdn global_place stitch place
STAGE_COMMON := flow/config.mk flow/settings.tcl flow/load.tcl constraints/*.sdc

$(BUILD)/stamps/synth: FORCE
	$(call stamp,synth,$(VERILOG_FILES) flow/config.mk,TERMS=$(TERMS))

.PRECIOUS: $(BUILD)/stamps/%

$(BUILD)/stamps/%: FORCE
	$(call stamp,$*,$(STAGE_COMMON) flow/$*.tcl $(BUILD)/stamps/$(UPSTREAM_$*),)

UPSTREAM_floorplan    = synth
UPSTREAM_scan         = floorplan
UPSTREAM_pdn          = scan
UPSTREAM_global_place = pdn
UPSTREAM_stitch       = global_place
UPSTREAM_place        = stitch

# Each stamp is taken after the one upstream, so that it hashes a fresh copy.
$(foreach stage,$(STAGES),$(eval $(BUILD)/stamps/$(stage): $(BUILD)/stamps/$(UPSTREAM_$(stage))))

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@test -n "$(VERILOG_FILES)" || { echo "synth: no RTL in rtl/*.sv" ; exit 1 ; }
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD)/synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/combiner/base/synth_stat.txt $(BUILD)/synth_stat.txt

# ------------------------------------------------------------------------------
# Own OpenROAD stages
# ------------------------------------------------------------------------------
floorplan:    $(BUILD)/floorplan.odb
scan:         $(BUILD)/scan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
stitch:       $(BUILD)/stitch.odb
place:        $(BUILD)/place.odb

$(BUILD)/floorplan.odb:    | $(BUILD)/1_synth.v
$(BUILD)/scan.odb:         | $(BUILD)/floorplan.odb
$(BUILD)/pdn.odb:          | $(BUILD)/scan.odb
$(BUILD)/global_place.odb: | $(BUILD)/pdn.odb
$(BUILD)/stitch.odb:       | $(BUILD)/global_place.odb
$(BUILD)/place.odb:        | $(BUILD)/stitch.odb

$(BUILD)/%.odb: $(BUILD)/stamps/%
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null 2>&1 || { grep -E "^(Error|\[ERROR)" $(BUILD)/$*.log ; exit 1 ; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CI_LEGAL := $(BUILD)/ci_legal.odb
CI_CHECK  = $(FLOW_ENV) $(OPENROAD) flow/ci_check.tcl
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py

# Through global placement and stitching: constraints of every mode, macros,
# supplies, then the floorplan and scan targets.
flow-ci: $(BUILD)/stitch.odb
	CHECK_DB=$(BUILD)/stitch.odb CHECK_SDC=constraints/combiner_flow.sdc LEGALIZE=$(CI_LEGAL) $(CI_CHECK)
	CHECK_DB=$(CI_LEGAL) CHECK_SDC=constraints/combiner_func.sdc LEGALIZE= $(CI_CHECK)
	CHECK_DB=$(CI_LEGAL) CHECK_SDC=constraints/combiner_shift.sdc LEGALIZE= $(CI_CHECK)
	$(FLOORPLAN_CHECK) $(CI_LEGAL)

check-floorplan: $(BUILD)/place.odb
	$(FLOORPLAN_CHECK) $(BUILD)/place.odb

# The floorplan stage records the netlist's fill of the frozen core.
.PHONY: utilization
utilization: $(BUILD)/floorplan.odb
	cat $(BUILD)/utilization.txt
	grep -q " within$$" $(BUILD)/utilization.txt

# Each check must fail on its planted faults, and on nothing else: the target
# passes only if the check exits 1 and names every fault.
check-floorplan-bad: $(CI_LEGAL)
	$(FLOORPLAN_CHECK) $(CI_LEGAL) --faults tests/cases/floorplan_faults.txt > $(BUILD)/floorplan_bad.log 2>&1 && exit 1 \
	  || test $$? -eq 1
	grep FAIL $(BUILD)/floorplan_bad.log
	grep -q "u_bank0.u_ram.u_macro faces its pins south into the core edge" $(BUILD)/floorplan_bad.log
	grep -q "u_schedule.u_ram1.u_macro overlaps u_schedule.u_ram2.u_macro" $(BUILD)/floorplan_bad.log
	grep -q "port up0_i\[0\] is not on the west edge" $(BUILD)/floorplan_bad.log
	grep -q "is not the frozen outline" $(BUILD)/floorplan_bad.log
	grep -q "VDD rail at y 699.08 um has a point" $(BUILD)/floorplan_bad.log

ci-check-bad: $(CI_LEGAL)
	$(FLOW_ENV) CHECK_DB=$(CI_LEGAL) CHECK_SDC=tests/cases/ci_unmatched.sdc LEGALIZE= \
	  $(CI_CHECK) > $(BUILD)/ci_bad_sdc.log 2>&1 && exit 1 || test $$? -eq 1
	grep FAIL $(BUILD)/ci_bad_sdc.log
	grep -q "get_pins u_fifo.no_such_register\*/D matches nothing" $(BUILD)/ci_bad_sdc.log
	$(FLOW_ENV) CHECK_DB=$(CI_LEGAL) CHECK_SDC=constraints/combiner_flow.sdc CHECK_FAULTS=tests/cases/ci_faults.tcl \
	  LEGALIZE= $(CI_CHECK) > $(BUILD)/ci_bad_layout.log 2>&1 && exit 1 || test $$? -eq 1
	grep FAIL $(BUILD)/ci_bad_layout.log
	grep -q "FAIL u_schedule.u_ram1.u_macro overlaps u_schedule.u_ram2.u_macro" $(BUILD)/ci_bad_layout.log
	grep -q "FAIL check_placement" $(BUILD)/ci_bad_layout.log
	grep -q "FAIL check_power_grid" $(BUILD)/ci_bad_layout.log
	grep -q "FAIL unconstrained endpoint" $(BUILD)/ci_bad_layout.log

$(CI_LEGAL):
	$(MAKE) flow-ci

# ------------------------------------------------------------------------------
# Clock tree, routing, hand-off views and sign-off
# ------------------------------------------------------------------------------
-include flow/backend.mk

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
stage-report: $(BUILD)/place.odb
	$(FLOW_ENV) REPORT_STAGE=place $(OPENROAD) -log $(BUILD)/stage_report.log flow/report_stages.tcl > /dev/null
	cat $(BUILD)/stage_paths.txt

# doc/layout_placed.png is committed and made by this target.
layout-image: $(BUILD)/place.odb
	$(FLOW_ENV) IMAGE_STAGE=place IMAGE_NAME=placed QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(BUILD)/layout_image.log 2>&1

layout-image-routed: $(BUILD)/final.odb
	$(FLOW_ENV) IMAGE_STAGE=final IMAGE_NAME=routed QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(BUILD)/layout_image_routed.log 2>&1

# doc/layout_final.png, the README picture, is committed and made by this target.
layout-image-release: $(BUILD)/final.odb
	$(FLOW_ENV) IMAGE_STAGE=final IMAGE_NAME=final IMAGE_VIEW=grid QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/layout_image.tcl > $(BUILD)/layout_image_final.log 2>&1
	$(PYTHON_EXE) flow/reduce_colors.py doc/layout_final.png

# ------------------------------------------------------------------------------
# Continuous integration: the test command of the README
# ------------------------------------------------------------------------------
SIGNOFF_CI  := build/signoff

.PHONY: ci ci-function ci-terms ci-early

ci-function:
	python3 -m unittest discover -s model
	signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci

ci-terms:
	tests/run_terms.sh

ci-early: flow-ci
	signoff run signoff/combiner.toml --early $(CI_LEGAL) --out $(SIGNOFF_CI)/early

ci: ci-function ci-terms flow-ci check-floorplan-bad ci-check-bad current-density-bad ci-early
	@echo "CI PASS"
-include flow/checks.mk
