# ==============================================================================
# checks.mk: own checks on sign-off output
# ==============================================================================

.PHONY: current-density current-density-bad supply-reading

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
# computed. SUPPLY_WINDOW=run reads the whole run, table loading included, as
# the sign-off configuration does.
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
	$(if $(filter sustained,$(SUPPLY_WINDOW)),printf 'from_ns  = "sustained_from_ns"\nto_ns    = "sustained_to_ns"\n' >> $(SUPPLY_CONFIG))
	signoff run $(SUPPLY_CONFIG) --only power,ir -j $(THREADS) --out $(SUPPLY_OUT)
