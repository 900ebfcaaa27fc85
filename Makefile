SHELL := /bin/bash
CONFIG := signoff/skua_apm.toml
CORES ?= 8

.PHONY: all lint bench function model reset-x ci early signoff

all: bench

# rtl
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module skua_apm \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/function

model:
	$(MAKE) -C model

reset-x:
	bash tests/reset_x/run.sh

# functional ECO (the aging rule): the patches in eco/ applied to a copy of the frozen RTL and testbench
ECO_TREE := build/eco
ECO_CONFIG := signoff/skua_apm_eco.toml

.PHONY: eco-rtl eco-bench reset-x-eco

eco-rtl:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)
	for file in eco/*.patch; do patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$file || exit 1; done
	python3 eco/design.py $(ECO_TREE) > $(ECO_TREE)/design.json

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

reset-x-eco: eco-rtl
	bash tests/reset_x/run.sh --design $(ECO_TREE)/design.json --build build/reset_x_eco

# physical ECO as flow variant eco: the patched RTL synthesized with the flow's own settings, an
# extraction of the base revision's routed database in a session of its own, the functional
# constraints on its tree at SS (round_sdc, below), then
# flow/skua_apm/eco.tcl on a copy of that database, which patches, repairs by size and threshold
# voltage, and routes the changed nets; then a repair round on its extraction, the count of cells
# against the budget, and the flow's fill, final report and GDS. the base database is only read.
ECO_WORK ?= $(CURDIR)/build/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/skua_apm/eco
ECO_HANDOFF ?= build/skua_apm_eco
ECO_SCAN_SHIFT ?= build/scan_shift_eco
ECO_BASE ?= $(HANDOFF)/final.odb
ECO_BASE_SDC ?= $(RESULTS)/5_1_grt.sdc
# the ECO's detailed route passes over the whole block even for a few nets (about 20 minutes a pass
# on 14 threads in R13r), so the stage runs on the detailed route's thread count, pinned
ECO_CORES = $(ROUTE_CORES)
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)
ECO_VERILOG = $(CURDIR)/$(ECO_TREE)/rtl/skua_apm_pkg.sv $$(ls $(CURDIR)/$(ECO_TREE)/rtl/*.sv | grep -v _pkg.sv | sort | tr '\n' ' ')

# cells that the revision may add or move, and the setup slack in ps that its repair leaves
ECO_MAX_CELLS = 200
# the slew in ps at the new cells' loads, by placement estimates, above which a new cell takes a
# larger drive before the route: three quarters of sign-off's 320 ps, as a margin for routes that
# the estimates do not know
ECO_SLEW_TARGET = 240
ECO_SETTINGS = ECO_MAX_CELLS=$(ECO_MAX_CELLS) ECO_SETUP_MARGIN=0 ECO_SLEW_TARGET=$(ECO_SLEW_TARGET)
# two rounds after the ECO's detailed route (flow/skua_apm/repair_route.tcl, as the base revision's
# third and fourth) repair slew, setup and hold on the extracted database, the first at SS alone
# with the nets of the route's remaining violations, the second at FF alone; a threshold voltage
# round at SS (flow/skua_apm/repair_vt.tcl) follows, as in the base revision. they touch no clock net, and
# each setup and hold repair may add 0.04% of the cells (22): with the patch's 114 cells in E11,
# the three repairs stay within the budget. flow/eco_cells.tcl then counts the cells added, moved
# and removed against the base and fails above the budget. the rounds are named eco2 and eco3, so
# that the cells they add are named apart from the base's repair rounds.
ECO_ROUND_SETTINGS = REPAIR_BUFFER_PERCENT=0.04
# the threshold voltage round comes after the FF round's hold repair, so it loads the fast corner too
# and keeps no swap that takes a path under this hold slack in ps (repair_vt.tcl)
ECO_VT_HOLD_MARGIN = 3

# $(1) the round, $(2) its input, $(3) its output, $(4) the corner it times, $(5) more settings,
# $(6) the corner of its constraints (round_sdc)
define eco_round
	TMPDIR=/tmp $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_extract \
	  EXTRACT_ODB=$(2) EXTRACT_SPEF=$(ECO_RESULTS)/5_4_eco$(1)_routed.spef
	$(call round_sdc,$(ECO_RESULTS)/$(2),$(ECO_RESULTS)/5_4_eco$(1)_routed.spef,$(ECO_RESULTS)/5_1_grt.sdc,$(6))
	TMPDIR=/tmp $(ECO_ORFS) CORNERS="$(4)" run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_route.tcl RUN_LOG_NAME_STEM=5_4_eco$(1) \
	  REPAIR_ROUND=_eco$(1) REPAIR_INPUT=$(2) REPAIR_SPEF=$(ECO_RESULTS)/5_4_eco$(1)_routed.spef \
	  REPAIR_ODB=$(ECO_RESULTS)/$(3) $(ECO_ROUND_SETTINGS) $(5)
endef

.PHONY: eco eco-layout

eco: handoff-files eco-rtl
	$(MAKE) eco-layout

eco-layout:
	mkdir -p $(ECO_RESULTS) $(ECO_HANDOFF)
	TMPDIR=/tmp $(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" synth
	rm -f $(ECO_RESULTS)/5_0_eco_base.spef $(ECO_RESULTS)/eco_synth.tsv $(ECO_RESULTS)/5_2_route.odb
	cp $(ECO_BASE) $(ECO_RESULTS)/5_0_eco_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	TMPDIR=/tmp $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=5_0_eco_base.odb EXTRACT_SPEF=$(ECO_RESULTS)/5_0_eco_base.spef
	$(call round_sdc,$(ECO_RESULTS)/5_0_eco_base.odb,$(ECO_RESULTS)/5_0_eco_base.spef,$(ECO_RESULTS)/5_1_grt.sdc,SS)
	TMPDIR=/tmp $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/eco_synth.tcl RUN_LOG_NAME_STEM=5_4_eco_synth \
	  ECO_SYNTH_NETLIST=$(ECO_RESULTS)/eco_synth.tsv
	TMPDIR=/tmp $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(ECO_RESULTS)/5_0_eco_base.spef ECO_SYNTH_NETLIST=$(ECO_RESULTS)/eco_synth.tsv \
	  ECO_ODB=$(ECO_RESULTS)/5_2_route_eco1.odb $(ECO_SETTINGS)
	test -f $(ECO_RESULTS)/5_2_route_eco1.odb
	$(call eco_round,2,5_2_route_eco1.odb,5_2_route_eco2.odb,slow,REPAIR_DRC_REPORT=$(ECO_WORK)/reports/asap7/skua_apm/eco/5_4_eco_drc.rpt,SS)
	$(call eco_round,3,5_2_route_eco2.odb,5_2_route_eco3.odb,fast,,FF)
	TMPDIR=/tmp $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_eco4_extract \
	  EXTRACT_ODB=5_2_route_eco3.odb EXTRACT_SPEF=$(ECO_RESULTS)/5_4_eco4_routed.spef
	$(call round_sdc,$(ECO_RESULTS)/5_2_route_eco3.odb,$(ECO_RESULTS)/5_4_eco4_routed.spef,$(ECO_RESULTS)/5_1_grt.sdc,SS)
	TMPDIR=/tmp $(ECO_ORFS) CORNERS="slow fast" run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_vt.tcl RUN_LOG_NAME_STEM=5_4_eco4 \
	  REPAIR_INPUT=5_2_route_eco3.odb REPAIR_SPEF=$(ECO_RESULTS)/5_4_eco4_routed.spef REPAIR_VT_MARGIN=5 \
	  REPAIR_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) REPAIR_VT_SWAPS=$(ECO_RESULTS)/5_4_eco4_swaps.txt
	VT_INPUT=$(ECO_RESULTS)/5_2_route_eco3.odb VT_SWAPS=$(ECO_RESULTS)/5_4_eco4_swaps.txt VT_OUTPUT=$(ECO_RESULTS)/5_2_route.odb \
	  openroad -exit -no_init flow/skua_apm/repair_vt_apply.tcl
	CELLS_BASE=$(ECO_BASE) CELLS_ECO=$(ECO_RESULTS)/5_2_route.odb CELLS_MAX=$(ECO_MAX_CELLS) \
	  openroad -exit -no_init flow/eco_cells.tcl
	TMPDIR=/tmp $(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_HANDOFF)/synth.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_HANDOFF)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/final.v
	bash tests/scan_shift/run.sh $(ECO_HANDOFF)/final.v $(ECO_SCAN_SHIFT)

# continuous integration
ci:
	bash .ci/run

# flow
FLOW_HOME ?= /opt/orfs/flow
RESULTS := build/flow/results/asap7/skua_apm/base
PLACED := $(RESULTS)/3_place.odb
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/skua_apm/config.mk \
	WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: synth floorplan place place-report check-floorplan place-image scan-shift cts grt route finish route-image repair handoff

synth:
	bash flow/stale_stages.sh $(ORFS)
	TMPDIR=/tmp $(ORFS) synth

floorplan:
	bash flow/stale_stages.sh $(ORFS)
	TMPDIR=/tmp $(ORFS) floorplan

place:
	bash flow/stale_stages.sh $(ORFS)
	TMPDIR=/tmp $(ORFS) place

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/place_report.tcl RUN_LOG_NAME_STEM=3_placed_report

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py $(PLACED)

place-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CURDIR)/$(PLACED) IMAGE_FILE=$(CURDIR)/build/flow/placed.png \
	  openroad -gui -no_init flow/skua_apm/image.tcl

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early

# the scan shift simulation on the stitched, placed netlist
scan-shift: place
	NETLIST_ODB=$(PLACED) NETLIST_FILE=build/flow/placed.v openroad -exit -no_init flow/write_netlist.tcl
	bash tests/scan_shift/run.sh build/flow/placed.v build/scan_shift_placed

cts:
	bash flow/stale_stages.sh $(ORFS)
	TMPDIR=/tmp $(ORFS) cts

grt:
	bash flow/stale_stages.sh $(ORFS)
	TMPDIR=/tmp $(ORFS) grt

# detailed route, the longest stage, runs on more threads than the others, pinned here since its
# result depends on the thread count
ROUTE_CORES := 14
route: grt
	TMPDIR=/tmp $(ORFS) NUM_CORES=$(ROUTE_CORES) route

finish: route
	TMPDIR=/tmp $(ORFS) finish

# picture of the final database with its signal wires
# post-route repair on the detailed route, as a flow variant of its own, in seven rounds. each round
# extracts its input in a session of its own, lists the drivers of clock pins over the clock slew
# bound at TT (flow/clock_slew.tcl) and the registers whose clock comes too early
# (flow/clock_early.tcl), then repairs within its bounds, legalizes and routes only the changed nets
# in detail (flow/skua_apm/repair_route.tcl). the first round works on the flow's route, with its
# remaining violations; each later one on the round before, whose changed nets that round could
# only estimate from placement (R17r, one round: +10.8 ps of setup in the round's own timing, -10.9
# ps at sign-off). the first two rounds time both corners in one session; the third times SS alone
# and the fourth FF alone, as sign-off does, each on the functional constraints written on its
# input's tree at its corner: the flow's own count every port budget from the register that stood
# nearest the mean clock arrival at global route (R18 after two rounds: -0.46 ps and +1.0 ps hold
# by the flow's final report, -3.40 ps at SS and +0.01 ps hold at FF in sessions of one corner on
# the functional constraints, which give R17r's sign-off figures). a fifth round at SS then swaps
# threshold voltages alone, which keeps every wire, so that its timing is the extracted one: a
# round that resizes or buffers judges those nets from placement, and their routes come out slower
# (R18's third round: +11.0 ps estimated, -0.21 ps once routed; a fifth round of the same kind with
# 20 ps of margin read +20.1 ps and gave -21.0 ps). a sixth round mends, on the fifth's extraction,
# the test_mode port's tree as a spine of repeaters from the port's buffer, and what is still over the slew
# limit, with a buffer halfway to each net's loads over the limit (flow/skua_apm/repair_last.tcl;
# R22's fifth round left 12 pins at up to 384 ps of slew on two nets that the third round had
# buffered, and -23.8 ps at sign-off on the test_mode tree), and a seventh swaps threshold voltages
# again on the sixth's extraction. the flow's fill, final report and GDS then run on the seventh.
REPAIR := build/flow/results/asap7/skua_apm/repair
REPAIR_ORFS = $(ORFS) FLOW_VARIANT=repair
REPAIR_LOGS := build/flow/logs/asap7/skua_apm

# one round's inputs: $(1) the database, $(2) its results folder, $(3) the log folder, $(4) the
# round's name
repair_lists = \
	set -o pipefail; SLEW_ODB=$(2)/$(1) SLEW_SPEF=$(2)/5_4_$(4)_routed.spef SLEW_DRIVERS=$(2)/5_4_$(4)_clock_drivers.txt \
	  openroad -exit -no_init -threads $(CORES) flow/clock_slew.tcl | tee $(3)/5_4_$(4)_clock_slew.log; \
	EARLY_ODB=$(2)/$(1) EARLY_SPEF=$(2)/5_4_$(4)_routed.spef EARLY_FILE=$(2)/5_4_$(4)_early.txt \
	  openroad -exit -no_init -threads $(CORES) flow/clock_early.tcl | tee $(3)/5_4_$(4)_clock_early.log

# the functional constraints on the tree as a round finds it, at one corner ($(4)), in place of the
# flow's, whose port budgets count from the register that stood nearest the mean clock arrival at
# global route: $(1) the database, $(2) its parasitics, $(3) the file to write
round_sdc = VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_SDC=constraints/skua_apm_func.sdc VIEW_CORNERS=$(4) VIEW_OUT=$(3) \
	  openroad -exit -no_init -threads $(CORES) flow/write_constraints.tcl

# a later round on the repair variant: $(1) the round, $(2) its input, $(3) its output, $(4) the
# corners it times, $(5) the corner of its constraints, for a round of one corner, $(6) more settings
define repair_round
	TMPDIR=/tmp $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_repair$(1)_extract \
	  EXTRACT_ODB=$(2) EXTRACT_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_routed.spef
	$(call repair_lists,$(2),$(REPAIR),$(REPAIR_LOGS)/repair,repair$(1))
	$(if $(5),$(call round_sdc,$(REPAIR)/$(2),$(REPAIR)/5_4_repair$(1)_routed.spef,$(REPAIR)/5_1_grt.sdc,$(5)))
	TMPDIR=/tmp $(REPAIR_ORFS) NUM_CORES=$(ROUTE_CORES) CORNERS="$(4)" run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_repair$(1) REPAIR_ROUND=$(1) REPAIR_INPUT=$(2) \
	  REPAIR_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_routed.spef \
	  REPAIR_CLOCK_DRIVERS=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_clock_drivers.txt REPAIR_EARLY=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_early.txt \
	  REPAIR_ODB=$(CURDIR)/$(REPAIR)/$(3) $(6)
endef

repair: route
	bash flow/stale_stages.sh $(ORFS)
	$(MAKE) $(REPAIR)/6_final.gds

# the flow's fill, final report and GDS on the last round
$(REPAIR)/6_final.gds: $(REPAIR)/5_2_route.odb
	TMPDIR=/tmp $(REPAIR_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# a threshold voltage round at SS (flow/skua_apm/repair_vt.tcl) on its input's extraction and the
# constraints on its tree, with no route: $(1) the round, $(2) its input, $(3) its output
define repair_vt_round
	TMPDIR=/tmp $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_repair$(1)_extract \
	  EXTRACT_ODB=$(2) EXTRACT_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_routed.spef
	$(call round_sdc,$(REPAIR)/$(2),$(REPAIR)/5_4_repair$(1)_routed.spef,$(REPAIR)/5_1_grt.sdc,SS)
	TMPDIR=/tmp $(REPAIR_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_vt.tcl RUN_LOG_NAME_STEM=5_4_repair$(1) \
	  REPAIR_INPUT=$(2) REPAIR_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_routed.spef REPAIR_VT_MARGIN=5 \
	  REPAIR_VT_SWAPS=$(CURDIR)/$(REPAIR)/5_4_repair$(1)_swaps.txt
	set -o pipefail; VT_INPUT=$(REPAIR)/$(2) VT_SWAPS=$(REPAIR)/5_4_repair$(1)_swaps.txt VT_OUTPUT=$(REPAIR)/$(3) \
	  openroad -exit -no_init flow/skua_apm/repair_vt_apply.tcl | tee $(REPAIR_LOGS)/repair/5_4_repair$(1)_apply.log
endef

# the seventh round swaps threshold voltages again, on the sixth round's extraction
$(REPAIR)/5_2_route.odb: $(REPAIR)/5_2_route_round6.odb
	$(call repair_vt_round,7,5_2_route_round6.odb,5_2_route.odb)

# the sixth round (flow/skua_apm/repair_last.tcl) at SS, on the fifth round's extraction and the
# constraints on its tree: the test_mode port's tree rebuilt as spines of repeaters from its buffer
# along the free bands south and north of the macro row (y 12.4 and 111.7 um), a
# buffer halfway to the loads over the slew limit on each net, and a route of the changed nets
$(REPAIR)/5_2_route_round6.odb: $(REPAIR)/5_2_route_round5.odb
	TMPDIR=/tmp $(REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_repair6_extract \
	  EXTRACT_ODB=5_2_route_round5.odb EXTRACT_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair6_routed.spef
	$(call round_sdc,$(REPAIR)/5_2_route_round5.odb,$(REPAIR)/5_4_repair6_routed.spef,$(REPAIR)/5_1_grt.sdc,SS)
	TMPDIR=/tmp $(REPAIR_ORFS) NUM_CORES=$(ROUTE_CORES) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_last.tcl \
	  RUN_LOG_NAME_STEM=5_4_repair6 REPAIR_INPUT=5_2_route_round5.odb REPAIR_SPEF=$(CURDIR)/$(REPAIR)/5_4_repair6_routed.spef \
	  REPAIR_LAST_TREES=test_mode REPAIR_LAST_LEAF=30 REPAIR_LAST_LEAF_BUFFER=BUFx12f_ASAP7_75t_SL \
	  REPAIR_LAST_STRIP=50 REPAIR_LAST_SPINE_BUFFER=BUFx16f_ASAP7_75t_SL \
	  REPAIR_LAST_SPINE_ROWS="12.4 111.7" REPAIR_LAST_HOLD_BUFFER=BUFx2_ASAP7_75t_R REPAIR_LAST_HOLD_MARGIN=20 \
	  REPAIR_LAST_BUFFER=BUFx6f_ASAP7_75t_SL REPAIR_LAST_SLEW_REACH=40 REPAIR_LAST_SETUP_MARGIN=5 \
	  REPAIR_LAST_SPLIT_LOADS=16 REPAIR_ODB=$(CURDIR)/$(REPAIR)/5_2_route_round6.odb

# the fifth round swaps threshold voltages alone, on the fourth round's extraction
$(REPAIR)/5_2_route_round5.odb: $(REPAIR)/5_2_route_round4.odb
	$(call repair_vt_round,5,5_2_route_round4.odb,5_2_route_round5.odb)

# the rounds of one corner

$(REPAIR)/5_2_route_round4.odb: $(REPAIR)/5_2_route_round3.odb
	$(call repair_round,4,5_2_route_round3.odb,5_2_route_round4.odb,fast,FF)

$(REPAIR)/5_2_route_round3.odb: $(REPAIR)/5_2_route_round2.odb
	$(call repair_round,3,5_2_route_round2.odb,5_2_route_round3.odb,slow,SS)

# the first two rounds, on both corners
$(REPAIR)/5_2_route_round2.odb: $(RESULTS)/5_2_route.odb
	mkdir -p $(REPAIR) $(REPAIR_LOGS)/repair
	TMPDIR=/tmp $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_repair_extract \
	  EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_4_repair_routed.spef
	$(call repair_lists,5_2_route.odb,$(RESULTS),$(REPAIR_LOGS)/base,repair)
	TMPDIR=/tmp $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/skua_apm/repair_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_repair REPAIR_ROUND=1 REPAIR_INPUT=5_2_route.odb \
	  REPAIR_SPEF=$(CURDIR)/$(RESULTS)/5_4_repair_routed.spef \
	  REPAIR_CLOCK_DRIVERS=$(CURDIR)/$(RESULTS)/5_4_repair_clock_drivers.txt REPAIR_EARLY=$(CURDIR)/$(RESULTS)/5_4_repair_early.txt \
	  REPAIR_DRC_REPORT=$(CURDIR)/build/flow/reports/asap7/skua_apm/base/5_route_drc.rpt \
	  REPAIR_ODB=$(CURDIR)/$(REPAIR)/5_2_route_round1.odb
	cp $(RESULTS)/5_1_grt.sdc $(REPAIR)/5_1_grt.sdc
	$(call repair_round,2,5_2_route_round1.odb,5_2_route_round2.odb,slow fast,)

# hand-off files that the sign-off configuration names, from the post-route repair (FINAL=repair,
# the default since R17r) or from the flow's final stage (FINAL=base)
HANDOFF := build/skua_apm
FINAL ?= repair
ifeq ($(FINAL),repair)
FINAL_STAGE := repair
FINAL_RESULTS := $(REPAIR)
else
FINAL_STAGE := finish
FINAL_RESULTS := $(RESULTS)
endif

# picture of the final database with its wires, of the variant that FINAL names
route-image: $(FINAL_STAGE)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/build/flow/routed.png \
	  IMAGE_ROUTING=1 openroad -gui -no_init flow/skua_apm/image.tcl

# a file is copied only when it changed, so that the views made from it stay current
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: handoff-files views pin-order

handoff-files: $(FINAL_STAGE)
	mkdir -p $(HANDOFF)
	$(call copy_changed,$(RESULTS)/1_2_yosys.v,$(HANDOFF)/synth.v)
	$(call copy_changed,$(FINAL_RESULTS)/6_final.odb,$(HANDOFF)/final.odb)
	$(call copy_changed,$(FINAL_RESULTS)/6_final.gds,$(HANDOFF)/final.gds)
	$(call copy_changed,$(FINAL_RESULTS)/6_final.v,$(HANDOFF)/final.v)
	$(call copy_changed,$(RESULTS)/scan_chains.txt,$(HANDOFF)/scan_chains.txt)

# hand-off views of both revisions, each in its own folder beside its netlist, database and GDS.
# make eco writes the ECO revision's folder. the ECO keeps every pin, so one pin order serves both.
handoff: handoff-files eco
	$(MAKE) views VIEWS=$(HANDOFF)
	$(MAKE) views VIEWS=$(HANDOFF)_eco
	$(MAKE) pin-order

# views of one revision's folder (VIEWS): LEF abstract, SPEF and Liberty at each corner, and the
# constraints of each mode that the sign-off configuration lists. each Liberty and SDC view comes
# from an openroad session of its own.
VIEWS ?= $(HANDOFF)
VIEW_CORNERS := SS TT FF
VIEW_MODES := $(shell python3 -c 'import tomllib; print(*(mode["name"] for mode in tomllib.load(open("$(CONFIG)", "rb"))["mode"]))')
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/skua_apm_%.spef)
VIEW_OPENROAD := openroad -exit -no_init -threads $(CORES)

views: $(VIEWS)/final.v $(VIEWS)/final.odb $(VIEWS)/final.gds $(VIEWS)/skua_apm.lef $(VIEW_SPEFS) \
  $(VIEW_CORNERS:%=$(VIEWS)/skua_apm_%.lib) $(VIEW_MODES:%=$(VIEWS)/skua_apm_%.sdc)

$(VIEWS)/skua_apm.lef: $(VIEWS)/final.odb
	VIEW_ODB=$< VIEW_LEF=$@ $(VIEW_OPENROAD) flow/write_abstract.tcl

$(VIEW_SPEFS) &: $(VIEWS)/final.odb
	VIEW_ODB=$< VIEW_SPEF="$(VIEW_SPEFS)" $(VIEW_OPENROAD) flow/write_parasitics.tcl

# the timing model of the functional mode, one corner a session
$(VIEWS)/skua_apm_%.lib: $(VIEWS)/skua_apm_%.spef constraints/skua_apm_func.sdc
	VIEW_ODB=$(VIEWS)/final.odb VIEW_SPEF=$< VIEW_SDC=constraints/skua_apm_func.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(VIEW_OPENROAD) flow/write_liberty.tcl

$(VIEWS)/skua_apm_%.sdc: constraints/skua_apm_%.sdc $(VIEWS)/skua_apm_TT.spef
	VIEW_ODB=$(VIEWS)/final.odb VIEW_SPEF=$(VIEWS)/skua_apm_TT.spef VIEW_SDC=$< VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) flow/write_constraints.tcl

# south edge pin order for the neighbour, from the base revision's database
PIN_ODB ?= $(HANDOFF)/final.odb
PIN_ORDER ?= doc/south_pins.csv

pin-order:
	PIN_ODB=$(PIN_ODB) PIN_SDC=constraints/skua_apm_func.sdc PIN_FILE=$(PIN_ORDER) $(VIEW_OPENROAD) flow/pin_order.tcl

# sign-off: the command's full run, then the project's own checks. every step runs, and the target
# fails when any of them fails.
CHECK_CLOCKS = CHECK_ODB=$(HANDOFF)/final.odb CHECK_SDC=constraints/skua_apm_func.sdc \
	CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef openroad -exit -no_init flow/check_clocks.tcl

# both revisions; each sign-off run records its figures in runs/signoff.csv. the ECO revision is
# built and signed off even where the base revision's checks fail (R19 stopped after the base's
# clock check), and the target fails when either does.
.PHONY: signoff-base signoff-eco

signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-base: handoff-files
	status=0; \
	signoff run $(CONFIG) --record || status=1; \
	python3 flow/check_ir_share.py build/signoff/skua_apm/report.json || status=1; \
	openroad -python -exit flow/check_floorplan.py $(HANDOFF)/final.odb \
	  --synchronizers $(RESULTS)/reset_sync_instances.txt --synthesized $(RESULTS)/1_synth.odb || status=1; \
	bash tests/scan_shift/run.sh $(HANDOFF)/final.v build/scan_shift || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	CHECK_CORNER=slow $(CHECK_CLOCKS) || status=1; \
	CHECK_CORNER=fast $(CHECK_CLOCKS) || status=1; \
	exit $$status

# the ECO revision: its sign-off configuration, then the floorplan check and the clock check at both
# corners on its final database, and the four-state reset check on its patched RTL; the scan shift
# simulation on its final netlist is part of make eco
ECO_CHECK_CLOCKS = CHECK_ODB=$(ECO_HANDOFF)/final.odb CHECK_SDC=constraints/skua_apm_func.sdc \
	CHECK_SPEF=$(ECO_RESULTS)/6_final.spef openroad -exit -no_init flow/check_clocks.tcl

signoff-eco: eco
	status=0; \
	signoff run $(ECO_CONFIG) --record || status=1; \
	python3 flow/check_ir_share.py build/signoff/skua_apm_eco/report.json || status=1; \
	openroad -python -exit flow/check_floorplan.py $(ECO_HANDOFF)/final.odb \
	  --synchronizers $(RESULTS)/reset_sync_instances.txt --synthesized $(RESULTS)/1_synth.odb || status=1; \
	CHECK_CORNER=slow $(ECO_CHECK_CLOCKS) || status=1; \
	CHECK_CORNER=fast $(ECO_CHECK_CLOCKS) || status=1; \
	$(MAKE) reset-x-eco || status=1; \
	exit $$status
