# ==============================================================================
# checks.mk: own checks on sign-off output
# ==============================================================================

.PHONY: current-density current-density-bad supply-reading decap-capacitance decap-budget decap-budget-bad

TECH_LEF      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_RUN   ?= build/signoff/full
# Every Metal1 supply shape is a followpin rail, drawn at the grid's rail width.
RAIL_WIDTH    := $(shell sed -n 's/^set rail_width *//p' flow/settings.tcl)
DENSITY_CHECK := python3 scripts/check_current_density.py --lef $(TECH_LEF) --width Metal1=$(RAIL_WIDTH)
BUILD         ?= build/flow
DENSITY_BAD   := $(BUILD)/current_density_bad

# ------------------------------------------------------------------------------
# Supply current density
# ------------------------------------------------------------------------------
# CURRENT_RUN is the output folder of a sign-off run that included the ir
# check, for example make current-density CURRENT_RUN=build/signoff/full.
current-density:
	$(DENSITY_CHECK) $(CURRENT_RUN)

# The check must fail on the planted Metal5 segment and on that segment alone,
# and must fail when a net's file is missing.
current-density-bad:
	rm -rf $(DENSITY_BAD)
	python3 tests/cases/current_density_bad.py $(DENSITY_BAD)/over
	$(DENSITY_CHECK) $(DENSITY_BAD)/over > $(DENSITY_BAD)/over.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL VDD segment Metal5 (40, 120) to Metal5 (80, 120) on Metal5: 0.5000 mA against 0.4000 mA" \
	  $(DENSITY_BAD)/over.log
	grep -q "^FAIL: 1 of 12 items exceed their DC current limit" $(DENSITY_BAD)/over.log
	python3 tests/cases/current_density_bad.py $(DENSITY_BAD)/missing --only VDD
	$(DENSITY_CHECK) $(DENSITY_BAD)/missing > $(DENSITY_BAD)/missing.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL: no current file for VSS" $(DENSITY_BAD)/missing.log
	@echo "current-density-bad: the check failed on both planted inputs as it must"

# ------------------------------------------------------------------------------
# Supply readings
# ------------------------------------------------------------------------------
# The power and ir checks of sign-off at another corner or on another bench
# run, from a copy of the configuration with a [power] table appended. The
# reading covers the bench's sustained window, in which every traffic slot is
# computed, from its start to the end of the run. The bench prints the end half
# a cycle after the run's last edge, which sign-off refuses, and the window
# ends there anyway. SUPPLY_WINDOW=run reads the whole run, table loading
# included, as the sign-off configuration does.
SUPPLY_CORNER   ?= typ_1p20V_25C
SUPPLY_WORKLOAD ?= workload
SUPPLY_WINDOW   ?= sustained
SUPPLY_NAME     := supply_$(SUPPLY_CORNER)_$(SUPPLY_WORKLOAD)$(if $(filter run,$(SUPPLY_WINDOW)),_run)
SUPPLY_OUT      := build/signoff/$(SUPPLY_NAME)
SUPPLY_CONFIG   := $(BUILD)/$(SUPPLY_NAME).toml

supply-reading: $(BUILD)/final.odb
	@case "$(SUPPLY_WINDOW)" in sustained|run) ;; *) echo "supply-reading: SUPPLY_WINDOW is sustained or run" ; exit 1 ;; esac
	! grep -q '^\[power\]' signoff/combiner.toml
	sed -e '1i name = "combiner"' signoff/combiner.toml > $(SUPPLY_CONFIG)
	printf '\n[power]\ncorner   = "%s"\nworkload = "test=%s"\n' '$(SUPPLY_CORNER)' '$(SUPPLY_WORKLOAD)' >> $(SUPPLY_CONFIG)
	$(if $(filter sustained,$(SUPPLY_WINDOW)),printf 'from_ns  = "sustained_from_ns"\n' >> $(SUPPLY_CONFIG))
	signoff run $(SUPPLY_CONFIG) --only power,ir -j $(THREADS) --out $(SUPPLY_OUT)

# ------------------------------------------------------------------------------
# Decap budget
# ------------------------------------------------------------------------------
# The capacitances of the kit's decap cells are typed into the budget script
# from this deck's output. It runs outside CI.
decap-capacitance:
	scripts/decap_capacitance.sh $(BUILD)/decap

# A bin is one TopMetal1 pitch square (100.8 um). Each rail is fed by a via
# stack at every strap of its net, one pitch apart, so a cell draws its charge
# along the rail span between two stacks, and the columns start at the first
# VDD strap. Rows meet only through the via stacks at the straps, so the bin
# is made as tall as one span is long.
DECAP_BIN       := $(shell sed -n 's/^set top1_pitch *//p' flow/settings.tcl)
DECAP_OFFSET    := $(shell sed -n 's/^set top1_offset *//p' flow/settings.tcl)
CORE_PERIOD     := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "core_clk"))')
DECAP_RUN       ?= $(SUPPLY_OUT)
DECAP_PLACEMENT := $(BUILD)/decap_placement.tsv
DECAP_ARGS      := --corner $(SUPPLY_CORNER) --period $(CORE_PERIOD) --bin $(DECAP_BIN) --x-offset $(DECAP_OFFSET)
DECAP_CHECK     := python3 scripts/decap_budget.py $(DECAP_ARGS)
DECAP_BAD       := $(BUILD)/decap_budget_bad

$(DECAP_PLACEMENT): $(BUILD)/final.odb scripts/decap_placement.tcl
	$(FLOW_ENV) PLACEMENT_STAGE=final PLACEMENT_OUT=$@ $(OPENROAD) -log $(BUILD)/decap_placement.log \
	  scripts/decap_placement.tcl > /dev/null 2>&1 || { grep -E "^(Error|\[ERROR)" $(BUILD)/decap_placement.log ; exit 1 ; }

# The largest droop estimate of a bin is 5 % of the corner's supply (Combiner
# Specification, section 11.4). The reading is that of supply-reading at
# SUPPLY_CORNER and SUPPLY_WORKLOAD.
DECAP_BUDGET ?= 5%

decap-budget: $(DECAP_PLACEMENT)
	$(DECAP_CHECK) --budget $(DECAP_BUDGET) --power $(DECAP_RUN)/power/instances.tsv --placement $(DECAP_PLACEMENT)

# Two bins worked by hand: each holds ten sg13g2_decap_8 (0.3547 pF at
# typ_1p20V_25C) and one cell drawing 3.5659 uW or 3.2263 uW, that is
# 0.022346 pC or 0.020218 pC in a cycle of 7.52 ns at 1.2 V, so 63.0 mV and
# 57.0 mV.
DECAP_NUMBERS := python3 scripts/decap_budget.py --corner typ_1p20V_25C --period 7.52 --bin 100.8 --x-offset 0 \
                 --power tests/cases/decap_budget_numbers.instances.tsv \
                 --placement tests/cases/decap_budget_numbers.placement.tsv

# The check must pass on the reading with decap planted in every bin on top of
# the layout's own, fail on the busiest bin alone once its decap is taken
# out, fail on a placement record cut short and on a missing reading, and give
# the hand-worked figures of the two bins above. The planted budget of 3 %
# only sets how much decap is planted.
decap-budget-bad: $(DECAP_PLACEMENT)
	rm -rf $(DECAP_BAD)
	python3 tests/cases/decap_budget_plant.py $(DECAP_ARGS) --budget 3% --power $(DECAP_RUN)/power/instances.tsv \
	  --placement $(DECAP_PLACEMENT) --out $(DECAP_BAD)
	$(DECAP_CHECK) --budget 3% --power $(DECAP_BAD)/good/instances.tsv --placement $(DECAP_BAD)/good/placement.tsv \
	  > $(DECAP_BAD)/good.log 2>&1 || { cat $(DECAP_BAD)/good.log ; exit 1 ; }
	grep -q "^PASS: worst bin" $(DECAP_BAD)/good.log
	$(DECAP_CHECK) --budget 3% --power $(DECAP_BAD)/bad/instances.tsv --placement $(DECAP_BAD)/bad/placement.tsv \
	  > $(DECAP_BAD)/bad.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL $$(cat $(DECAP_BAD)/bad/bin.txt): droop inf mV" $(DECAP_BAD)/bad.log
	grep -q "^FAIL: 1 of [0-9]* bins exceed" $(DECAP_BAD)/bad.log
	$(DECAP_CHECK) --budget 3% --power $(DECAP_BAD)/good/instances.tsv --placement $(DECAP_BAD)/broken/placement.tsv \
	  > $(DECAP_BAD)/broken.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL: .*/broken/placement.tsv line 10: 7 fields" $(DECAP_BAD)/broken.log
	$(DECAP_CHECK) --budget 3% --power $(DECAP_BAD)/missing/instances.tsv --placement $(DECAP_BAD)/good/placement.tsv \
	  > $(DECAP_BAD)/missing.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL: cannot read the power reading" $(DECAP_BAD)/missing.log
	$(DECAP_NUMBERS) --budget 64 > $(DECAP_BAD)/numbers_64.log 2>&1 || { cat $(DECAP_BAD)/numbers_64.log ; exit 1 ; }
	grep -q "^PASS: worst bin 63.0 mV within 64.0 mV" $(DECAP_BAD)/numbers_64.log
	$(DECAP_NUMBERS) --budget 62 > $(DECAP_BAD)/numbers_62.log 2>&1 && exit 1 || test $$? -eq 1
	grep -q "^FAIL bin (0, 0): droop 63.0 mV against 62.0 mV" $(DECAP_BAD)/numbers_62.log
	grep -q "^FAIL: 1 of 2 bins exceed 62.0 mV" $(DECAP_BAD)/numbers_62.log
	@echo "decap-budget-bad: the check passed with planted decap and failed on $$(cat $(DECAP_BAD)/bad/bin.txt)" \
	  "without it, on the cut record, on the missing reading and on the hand-worked bin, as it must"
