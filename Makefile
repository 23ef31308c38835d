# Spinebill-RAST build

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Threads per stage, fixed so that a rebuild repeats exactly
SYNTH_THREADS     = 4
FLOORPLAN_THREADS = 4
PLACE_THREADS     = 4
CTS_THREADS       = 6
GRT_THREADS       = 6
DRT_THREADS       = 14
FINISH_THREADS    = 14
WORK      ?= build/spinebill_rast
RESULTS   = $(WORK)/results/asap7/spinebill_rast/base
REPORTS   = $(WORK)/reports/asap7/spinebill_rast/base
SIGNOFF   = signoff/spinebill_rast.toml

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# RTL replaces the file list, for a trial top of your own
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk PROJECT_DIR=. WORK_HOME=$(WORK) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(RTL),VERILOG_FILES='$(RTL)')

CHECK = OPENROAD_THREADS=$(NUM_CORES) openroad -threads $(NUM_CORES) -no_init -exit flow/check.tcl

SYNTH_ODB  = $(RESULTS)/1_synth.odb
PLACED_ODB = $(RESULTS)/3_3_place_gp.odb
FINAL_ODB  = $(RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/spinebill_rast

.PHONY: all synth floorplan place early check-floorplan fourstate ci clean eco-src eco-synth patched-finish eco eco-own-checks eco-handoff eco-ci \
	cts route finish signoff own-checks handoff scan-flush

-include scripts/checks.mk

all: place

# Synthesis and scan swap, then the constraints and cell counts on the netlist
synth:
	$(ORFS) NUM_CORES=$(SYNTH_THREADS) synth
	CHECK_ODB=$(SYNTH_ODB) CHECK_SDC=constraints/func.sdc CHECK_ITEMS="constraints cells" \
	  CHECK_REPORT=$(REPORTS)/check_synth.rpt $(CHECK)

# Outline, macros, taps and power grid
floorplan: synth
	$(ORFS) NUM_CORES=$(FLOORPLAN_THREADS) floorplan

# Pins and global placement, then every flow check on the placed design
place: floorplan
	$(ORFS) NUM_CORES=$(PLACE_THREADS) $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) CHECK_SDC=constraints/func.sdc CHECK_ITEMS="constraints macros supplies" \
	  CHECK_REPORT=$(REPORTS)/check_place.rpt $(CHECK)

# Clock tree, with repair against the SDC read again
cts: place
	$(ORFS) NUM_CORES=$(PLACE_THREADS) place
	$(ORFS) NUM_CORES=$(CTS_THREADS) cts

# Global and detailed routing, with a hold check on the routed design
# The check runs in a session of its own, so that a repair's detailed route
# does not start with the first router's memory still held.
route: cts
	$(ORFS) NUM_CORES=$(GRT_THREADS) $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(DRT_THREADS) $(RESULTS)/5_2_route.odb
	$(ORFS) NUM_CORES=$(DRT_THREADS) run RUN_SCRIPT=flow/route_hold_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(ORFS) NUM_CORES=$(DRT_THREADS) route

# Fill, GDS and the final netlist
finish: route
	$(ORFS) NUM_CORES=$(FINISH_THREADS) finish

# Scan shift simulation of the routed netlist
scan-flush:
	scripts/scan_flush $(SCAN_FLUSH_ARGS)

# The project's own checks of the routed design
# The hold cell count runs last, so that a miss there stops no other check.
own-checks: check-clock-tree check-slvt check-utilization check-scan scan-flush fourstate check-hold-cells

# Full sign-off of both levels, then the project's own checks on both
# Not in CI: it rebuilds the design to GDS, which takes hours. The ECO starts
# only from a base that has passed. The own checks keep going past a miss,
# so that every one of them runs, and the hold cell counts come last.
ECO_SIGNOFF     = signoff/spinebill_rast_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/spinebill_rast_eco1

signoff: finish
	signoff run $(SIGNOFF) --out $(SIGNOFF_OUT) --record
	$(MAKE) patched-finish
	signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) --record
	$(MAKE) -k own-checks eco-own-checks

# Views for the chip top, from the routed database and sign-off's parasitics
# RUN names the run in the manifest (make handoff RUN=r09). The database and
# parasitics can be given, for a trial on another database.
HANDOFF          = build/handoff
HANDOFF_ODB     ?= $(FINAL_ODB)
HANDOFF_GDS     ?= $(RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_CHAINS  ?= $(RESULTS)/scan_chains.txt
HANDOFF_SPEF    ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_THREADS  = 3
HANDOFF_WRITE    = HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl

$(HANDOFF)/manifest.txt: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) \
	  $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef flow/handoff.tcl flow/handoff_manifest.tcl \
	  constraints/func.sdc constraints/shift.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/spinebill_rast.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF)/spinebill_rast.v
	cp $(HANDOFF_CHAINS) $(HANDOFF)/scan_chains.txt
	for corner in SS TT FF; do \
	  if [ -f $(HANDOFF_SPEF)/$$corner.spef ]; then \
	    cp $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF)/spinebill_rast_$$corner.spef; \
	  fi; \
	done
	HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPEF)/SS.spef HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_VIEWS="liberty" $(HANDOFF_WRITE)
	HANDOFF_CORNER=FF HANDOFF_SPEF=$(HANDOFF_SPEF)/FF.spef HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_VIEWS="liberty" $(HANDOFF_WRITE)
	HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPEF)/SS.spef HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_VIEWS="sdc lef" $(HANDOFF_WRITE)
	HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPEF)/SS.spef HANDOFF_SDC=constraints/shift.sdc \
	  HANDOFF_VIEWS="sdc" $(HANDOFF_WRITE)
	rm -f $(CHECKS)/handoff_clock_tree.rpt
# A missed clock target stops nothing here: the clock table shows it.
	-THREADS=$(HANDOFF_THREADS) scripts/check_clock_tree --spef-dir $(HANDOFF_SPEF) \
	  --report $(CHECKS)/handoff_clock_tree.rpt $(HANDOFF_ODB)
	tclsh flow/handoff_manifest.tcl $(HANDOFF) spinebill_rast $(HANDOFF_ODB) $(HANDOFF_SPEF) \
	  $(CHECKS)/handoff_clock_tree.rpt "$(RUN)"

handoff: $(HANDOFF)/manifest.txt
	scripts/check_handoff $(HANDOFF)

# Constraints and taps of the placed design, before routing
early:
	signoff run $(SIGNOFF) --early $(PLACED_ODB)

check-floorplan:
	scripts/check_floorplan $(PLACED_ODB)
	scripts/check_scan $(PLACED_ODB)

# Four-state power-on run in Icarus
FOURSTATE_OUT ?= build/fourstate
FOURSTATE_RTL ?= rtl

fourstate:
	scripts/fourstate_check $(FOURSTATE_OUT) $(FOURSTATE_RTL)

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) fourstate
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) eco-ci

clean:
	rm -rf $(WORK)

# Release 1.2: patched copies of the RTL and benches
ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src

# The copy is refreshed by content, so that an unchanged patch does not
# make the synthesis run again.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC).new/
	patch -s -d $(ECO_SRC).new -p1 < eco/rtl.patch
	patch -s -d $(ECO_SRC).new -p1 < eco/tb.patch
	rsync -a --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# Synthesis of the patched RTL, which is also the level's files.synth
ECO_SYNTH_WORK = $(ECO_DIR)/synth
ECO_SYNTH      = $(ECO_SYNTH_WORK)/results/asap7/spinebill_rast/base/1_2_yosys.v

eco-synth: eco-src
	$(MAKE) synth WORK=$(ECO_SYNTH_WORK) RTL="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')"

# Layout of the patched RTL by a new run of the block's flow
# Release 1.2 is laid out this way, with the base's outline and pins. The
# ECO stage below does not clock the new clock gates of the mended patch.
# Paths into cfg_clk get the shift arrival's extra hold at the tree stage
# (flow/patched_cts.tcl).
PATCHED_RESULTS   = $(ECO_SYNTH_WORK)/results/asap7/spinebill_rast/base
CFG_SHIFT_HOLD_PS = 70

patched-finish: eco-src
	$(MAKE) finish WORK=$(ECO_SYNTH_WORK) RTL="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  POST_IO_PLACEMENT_TCL=$(abspath flow/base_pins.tcl) BASE_PINS=$(abspath $(RESULTS)/3_2_place_iop.tcl) \
	  POST_CTS_TCL=$(abspath flow/patched_cts.tcl) CFG_SHIFT_HOLD_PS=$(CFG_SHIFT_HOLD_PS)

# The ECO stage, from the signed-off base to GDS
# It starts only from a base that this build has just signed off. ECO_ROUTE
# picks the route: guides (every net from its global route, the default,
# because neither incremental route converged in the trials), scratch (the
# changed nets alone beside the kept wires), inplace (over the kept wires) or
# none (a trial that stops before the route with the placed ECO).
ECO_RESULTS = $(WORK)/results/asap7/spinebill_rast/eco1
ECO_LOGS    = $(WORK)/logs/asap7/spinebill_rast/eco1
ECO_THREADS = 14
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco1
ECO_RUN    ?= local
ECO_ROUTE  ?= scratch

# A scratch route that still has violations after this many passes gives
# way to a route of every net from the guides.
ECO_SCRATCH_ITERATIONS ?= 20

# New cells are spread to this density and padded by one site each side,
# to keep them out of the rows that the base already fills.
ECO_DENSITY ?= 0.70
ECO_PADDING ?= 1

# A base net with this many new loads feeds them through a new buffer, so
# that the base path sees one pin in place of their wires.
ECO_TAP_LOADS ?= 2

eco: eco-synth
	python3 -c "import json, sys; verdict = json.load(open('$(SIGNOFF_OUT)/report.json'))['verdict']; \
	  print('eco: base sign-off', verdict); sys.exit(verdict != 'PASS')"
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(WORK)/reports/asap7/spinebill_rast/eco1
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	date +%s > $(ECO_DIR)/stage_start.txt
	cp $(FINAL_ODB) $(ECO_RESULTS)/5_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_base.sdc
	ECO_BASE_ODB=$(FINAL_ODB) ECO_BASE_CELLS=$(ECO_DIR)/base_cells.txt \
	  openroad -no_init -no_splash -exit eco/base_cells.tcl > $(ECO_LOGS)/base_cells.log
	python3 eco/eco_diff.py $(RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_DIR)/base_cells.txt \
	  $(FLOW_HOME)/platforms/asap7/lef eco/changed_registers.txt $(ECO_DIR)/patch.txt \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(ECO_LOGS)/eco_diff.log
	grep -v "changed u_" $(ECO_LOGS)/eco_diff.log
	ECO_PATCH=$(abspath $(ECO_DIR)/patch.txt) ECO_RECORD=$(abspath $(ECO_DIR)/record.txt) \
	  ECO_CHAINS_IN=$(abspath $(RESULTS)/scan_chains.txt) ECO_SCRIPTS=$(abspath eco) ECO_ROUTE=$(ECO_ROUTE) \
	  ECO_DENSITY=$(ECO_DENSITY) ECO_PADDING=$(ECO_PADDING) ECO_TAP_LOADS=$(ECO_TAP_LOADS) \
	  ECO_SCRATCH_ITERATIONS=$(ECO_SCRATCH_ITERATIONS) ECO_SHIFT_SDC=$(abspath constraints/shift.sdc) \
	  $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(ECO_RESULTS)/5_0_base.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) NUM_CORES=$(FINISH_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) NUM_CORES=$(FINISH_THREADS) do-gds
	echo "eco: stage $$(( $$(date +%s) - $$(cat $(ECO_DIR)/stage_start.txt) )) s from the base to GDS" \
	  | tee $(ECO_DIR)/stage_time.txt
	python3 eco/frozen_except.py $(ECO_DIR)/record.txt "$(ECO_RUN)" eco/frozen_except.toml

# The project's own checks on the release 1.2 database
ECO_OWN = ODB=$(PATCHED_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CHECKS=build/checks/eco1 \
	SCAN_FLUSH_ARGS="--netlist $(PATCHED_RESULTS)/6_final.v --chains $(PATCHED_RESULTS)/scan_chains.txt \
	--work build/scan_flush_eco1" FOURSTATE_OUT=build/fourstate_eco1 FOURSTATE_RTL=$(ECO_SRC)/rtl

eco-own-checks:
	$(MAKE) -k own-checks $(ECO_OWN)

# Hand-off views of the release 1.2 database
eco-handoff:
	$(MAKE) handoff HANDOFF_ODB=$(PATCHED_RESULTS)/6_final.odb HANDOFF_GDS=$(PATCHED_RESULTS)/6_final.gds \
	  HANDOFF_NETLIST=$(PATCHED_RESULTS)/6_final.v HANDOFF_CHAINS=$(PATCHED_RESULTS)/scan_chains.txt \
	  HANDOFF_SPEF=$(ECO_SIGNOFF_OUT)/parasitics

# CI of the ECO level: lock, design and bench with the patches applied, and
# the constraints on the patched synthesis
eco-ci: eco-synth
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/ci_eco1
	signoff run $(ECO_SIGNOFF) --early $(ECO_SYNTH)
