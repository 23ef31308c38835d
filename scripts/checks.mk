# Own checks of the targets that sign-off does not measure

# ODB is the database to check. SPEF_DIR holds sign-off's parasitics, or the
# flow's 6_final.spef, and ESTIMATE=1 estimates them from placement instead.
ODB      ?= $(or $(RESULTS),build/spinebill_rast/results/asap7/spinebill_rast/base)/6_final.odb
SPEF_DIR ?= $(or $(SIGNOFF_OUT),build/signoff/spinebill_rast)
ESTIMATE ?= 0
CHECKS   ?= build/checks

# Keep the including file's default goal
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-clock-tree check-slvt check-utilization check-hold-cells check-scan

check-clock-tree:
	scripts/check_clock_tree $(if $(filter 1,$(ESTIMATE)),--estimate,--spef-dir $(SPEF_DIR)) \
	  --report $(CHECKS)/clock_tree.rpt $(ODB)

check-slvt:
	scripts/check_cells --only slvt $(ODB)

check-utilization:
	scripts/check_cells --only utilization $(ODB)

check-hold-cells:
	scripts/check_cells --only hold $(ODB)

check-scan:
	scripts/check_scan --report $(CHECKS)/scan_chains.rpt $(ODB)

.DEFAULT_GOAL := $(checks_default_goal)
