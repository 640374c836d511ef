SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q -c
files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

FLOW_LIB := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/pins.tcl flow/lib/reports.tcl flow/lib/scan.tcl
LANE := build/hpt_lane
TOP := build/hpt_top

include flow/checks.mk

.PHONY: all synth floorplan place abstract \
	synth-hpt_lane floorplan-hpt_lane place-hpt_lane cts-hpt_lane abstract-hpt_lane \
	synth-hpt_top floorplan-hpt_top place-hpt_top power-sources \
	cts-hpt_lane route-hpt_lane eco-hpt_lane final-hpt_lane cts-hpt_top route-hpt_top eco-hpt_top final-hpt_top final \
	signoff own-checks ci ci-signoff ci-flow ci-early check-floorplan check-floorplan-hpt_top test-checks test-checks-all flat-timing gray-bus clock-tree latency check-layout pictures views unit-cells clean-flow FORCE

all: place

synth: synth-hpt_lane synth-hpt_top
floorplan: floorplan-hpt_lane floorplan-hpt_top
place: place-hpt_lane place-hpt_top
abstract: abstract-hpt_lane
final: final-hpt_lane final-hpt_top

# each stage reruns only when the content of its inputs changes: the .hash files carry that content
$(LANE)/synth.hash: FORCE
	@flow/stamp.sh $@ $(call files,hpt_lane) flow/synth.tcl flow/lib/kit.tcl flow/hpt_lane/setup.tcl

$(LANE)/synth.v: $(LANE)/synth.hash
	BLOCK=hpt_lane OUT=$(LANE) $(YOSYS) flow/synth.tcl > $(LANE)/synth.log 2>&1 || (tail -20 $(LANE)/synth.log; false)
	@cat $(LANE)/synth_stat.rpt | grep -E "cells|Chip area" | head -3

$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl flow/scan_swap.tcl flow/merge_gates.tcl $(FLOW_LIB) $(addprefix flow/hpt_lane/,setup.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl)

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	BLOCK=hpt_lane OUT=$(LANE) $(OPENROAD) flow/floorplan.tcl > $(LANE)/floorplan.log 2>&1 || (tail -20 $(LANE)/floorplan.log; false)

$(LANE)/placed.hash: $(LANE)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/scan_stitch.tcl $(FLOW_LIB) flow/hpt_lane/setup.tcl flow/hpt_lane/placement.tcl constraints/hpt_lane_func.sdc

$(LANE)/placed.odb: $(LANE)/placed.hash
	BLOCK=hpt_lane OUT=$(LANE) $(OPENROAD) flow/place.tcl > $(LANE)/place.log 2>&1 || (tail -20 $(LANE)/place.log; false)

# the partition's timing views come from the routed database, one corner a session;
# ABSTRACT_SOURCE=cts gives early views for trials of the top; a view of the placed partition has its clock pin
# on every flop, and the top's tree then balanced against 1.6 ns
ABSTRACT_SOURCE ?= final
$(LANE)/abstract.hash: $(LANE)/$(ABSTRACT_SOURCE).odb FORCE
	@flow/stamp.sh $@ $< flow/abstract.tcl $(FLOW_LIB) flow/hpt_lane/setup.tcl constraints/hpt_lane_func.sdc

$(LANE)/hpt_lane.lef: $(LANE)/abstract.hash
	for corner in slow typical fast; do \
	  BLOCK=hpt_lane OUT=$(LANE) CORNER=$$corner SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl > $(LANE)/abstract_$$corner.log 2>&1 || exit 1; \
	done

synth-hpt_lane: $(LANE)/synth.v
floorplan-hpt_lane: $(LANE)/floorplan.odb
place-hpt_lane: $(LANE)/placed.odb
abstract-hpt_lane: $(LANE)/hpt_lane.lef
$(LANE)/clock_latency_view.rpt: $(LANE)/hpt_lane.lef ;

$(TOP)/synth.hash: FORCE
	@flow/stamp.sh $@ $(call files,hpt_top) flow/synth.tcl flow/lib/kit.tcl flow/hpt_top/setup.tcl

$(TOP)/synth.v: $(TOP)/synth.hash
	BLOCK=hpt_top OUT=$(TOP) $(YOSYS) flow/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; false)
	@cat $(TOP)/synth_stat.rpt | grep -E "cells|Chip area" | head -3

$(TOP)/floorplan.hash: $(TOP)/synth.v $(LANE)/hpt_lane.lef FORCE
	@flow/stamp.sh $@ $(TOP)/synth.v $(LANE)/hpt_lane.lef $(LANE)/placed.rpt flow/floorplan.tcl flow/scan_swap.tcl flow/merge_gates.tcl $(FLOW_LIB) $(addprefix flow/hpt_top/,setup.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	BLOCK=hpt_top OUT=$(TOP) $(OPENROAD) flow/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; false)

$(TOP)/placed.hash: $(TOP)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< $(LANE)/hpt_lane_slow.lib $(LANE)/hpt_lane_fast.lib flow/place.tcl flow/scan_stitch.tcl $(FLOW_LIB) flow/hpt_top/setup.tcl flow/hpt_top/placement.tcl constraints/hpt_top_func.sdc

$(TOP)/placed.odb: $(TOP)/placed.hash
	BLOCK=hpt_top OUT=$(TOP) $(OPENROAD) flow/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; false)

# the top's supply feed points for sign-off, committed with this generator
signoff/hpt_top_sources.toml: $(TOP)/floorplan.odb flow/power_sources.tcl
	BLOCK=hpt_top OUT=$(TOP) CORNER=slow SOURCES=$@ $(OPENROAD) flow/power_sources.tcl > $(TOP)/power_sources.log 2>&1

synth-hpt_top: $(TOP)/synth.v
floorplan-hpt_top: $(TOP)/floorplan.odb
place-hpt_top: $(TOP)/placed.odb
power-sources: signoff/hpt_top_sources.toml

# clock tree, routing and the final database, the same stages at both levels
define backend
build/$(1)/cts.hash: build/$(1)/placed.odb FORCE
	@flow/stamp.sh $$@ $$< flow/cts.tcl flow/lib/clock.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc $$(cts_inputs_$(1))

build/$(1)/cts.odb: build/$(1)/cts.hash
	BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/cts.tcl > build/$(1)/cts.log 2>&1 || (tail -20 build/$(1)/cts.log; false)

build/$(1)/global_route.hash: build/$(1)/cts.odb FORCE
	@flow/stamp.sh $$@ $$< flow/global_route.tcl $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)_func.sdc $$(wildcard flow/$(1)/routing.tcl)

build/$(1)/global_route.odb: build/$(1)/global_route.hash
	BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/global_route.tcl > build/$(1)/global_route.log 2>&1 || (tail -20 build/$(1)/global_route.log; false)

build/$(1)/route.hash: build/$(1)/global_route.odb FORCE
	@flow/stamp.sh $$@ $$< flow/route.tcl $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)_func.sdc

build/$(1)/route.odb: build/$(1)/route.hash
	BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/route.tcl > build/$(1)/route.log 2>&1 || (tail -20 build/$(1)/route.log; false)

# the last repairs on the routed database, with its extracted parasitics, and only the touched nets routed again
build/$(1)/eco.hash: build/$(1)/route.odb FORCE
	@flow/stamp.sh $$@ $$< flow/eco.tcl $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(eco_inputs_$(1))

build/$(1)/eco.odb: build/$(1)/eco.hash
	BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/eco.tcl > build/$(1)/eco.log 2>&1 || (tail -20 build/$(1)/eco.log; false)

build/$(1)/final.hash: build/$(1)/$$(finish_input_$(1)) FORCE
	@flow/stamp.sh $$@ $$< flow/finish.tcl flow/gds.sh $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)_func.sdc

build/$(1)/final.odb: build/$(1)/final.hash
	BLOCK=$(1) OUT=build/$(1) INPUT=$$(finish_input_$(1)) CORNER=slow $(OPENROAD) flow/finish.tcl > build/$(1)/finish.log 2>&1 || (tail -20 build/$(1)/finish.log; false)
	flow/gds.sh $(1) build/$(1) > build/$(1)/gds.log 2>&1 || (tail -20 build/$(1)/gds.log; false)

cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb
endef

# the top's tree allows for the partition's own insertion delay, as its slow view holds it
cts_inputs_hpt_top := build/hpt_lane/clock_latency_view.rpt flow/hpt_top/balance.tcl
eco_inputs_hpt_top := build/hpt_lane/clock_latency_view.rpt flow/hpt_top/rebalance.tcl flow/hpt_top/routing.tcl

# the top's output nets that the ECO's reroute left over the slew target are routed again straight on M7, and the
# hold near misses that this reroute leaves are mended by threshold voltage swaps in place
finish_input_hpt_lane := eco.odb
finish_input_hpt_top := hold_swap.odb

$(eval $(call backend,hpt_lane))
$(eval $(call backend,hpt_top))

$(TOP)/wires.hash: $(TOP)/eco.odb FORCE
	@flow/stamp.sh $@ $< flow/wires.tcl $(FLOW_LIB) flow/hpt_top/setup.tcl constraints/hpt_top_func.sdc

$(TOP)/wires.odb: $(TOP)/wires.hash
	BLOCK=hpt_top OUT=$(TOP) $(OPENROAD) flow/wires.tcl > $(TOP)/wires.log 2>&1 || (tail -20 $(TOP)/wires.log; false)

$(TOP)/hold_swap.hash: $(TOP)/wires.odb FORCE
	@flow/stamp.sh $@ $< flow/hold_swap.tcl $(FLOW_LIB) flow/hpt_top/setup.tcl constraints/hpt_top_func.sdc constraints/hpt_top_shift.sdc

$(TOP)/hold_swap.odb: $(TOP)/hold_swap.hash
	BLOCK=hpt_top OUT=$(TOP) $(OPENROAD) flow/hold_swap.tcl > $(TOP)/hold_swap.log 2>&1 || (tail -20 $(TOP)/hold_swap.log; false)

build/hpt_top/final.hash: build/hpt_lane/final.odb

# generic gate counts of each unit of the partition, with the hierarchy kept, to share its size out by unit
# make unit-cells DESKEW_DEPTH=16 sizes the partition at another deskew depth, in a report of its own
UNIT_SUFFIX = $(if $(DESKEW_DEPTH),_deskew$(DESKEW_DEPTH))
unit-cells:
	mkdir -p build/checks
	BLOCK=hpt_lane OUT=build/checks DESKEW_DEPTH=$(DESKEW_DEPTH) SUFFIX=$(UNIT_SUFFIX) $(YOSYS) scripts/unit_cells.tcl > build/checks/unit_cells$(UNIT_SUFFIX).log 2>&1 || (tail -20 build/checks/unit_cells$(UNIT_SUFFIX).log; false)
	awk '/^=== / {unit = $$2} /^ +[0-9]+ cells$$/ && $$1 >= 100 {print unit, $$1}' build/checks/unit_cells$(UNIT_SUFFIX).rpt

# layout pictures of the final databases: macros, partitions and each unit's cells in a colour of their own
build/flow/hpt_lane.png: SIZE := -rd width=700 -rd height=840
build/flow/hpt_top.png: SIZE := -rd width=1200 -rd height=600
build/flow/%.png: build/%/final.odb flow/picture.py flow/picture_groups.tcl
	mkdir -p build/flow
	BLOCK=$* OUT=build/$* CORNER=slow DATABASE=$< BOXES=build/flow/$*.boxes $(OPENROAD) flow/picture_groups.tcl > build/flow/$*.boxes.log 2>&1
	klayout -zz -r flow/picture.py -rd boxes=build/flow/$*.boxes -rd picture=$@ $(SIZE)

pictures: build/flow/hpt_lane.png build/flow/hpt_top.png

# continuous integration: sign-off's source checks, the partition through placement, early sign-off, floorplan targets;
# .ci/run gives make three jobs, so that the benches of both levels run beside the flow
ci: ci-signoff ci-flow ci-early check-floorplan test-checks

ci-signoff: ci-signoff-hpt_lane ci-signoff-hpt_top

ci-signoff-hpt_lane:
	signoff run signoff/hpt_lane.toml --only lock,design,bench,coverage --out build/flow/ci/hpt_lane -j 3

# the top's mutants are drawn over every module of both levels
ci-signoff-hpt_top:
	signoff run signoff/hpt_top.toml --only lock,design,bench,coverage,mutants --out build/flow/ci/hpt_top -j 6

ci-flow: $(LANE)/placed.odb
	flow/check_flow.sh hpt_lane $(LANE)/placed.odb func
	flow/check_flow.sh hpt_lane $(LANE)/placed.odb shift

ci-early: $(LANE)/placed.odb $(TOP)/synth.v
	signoff run signoff/hpt_lane.toml --early $(LANE)/placed.odb
	signoff run signoff/hpt_top.toml --early $(TOP)/synth.v

check-floorplan: $(LANE)/placed.odb
	BLOCK=hpt_lane OUT=$(LANE) CORNER=slow DATABASE=$(LANE)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-hpt_top: $(TOP)/placed.odb
	BLOCK=hpt_top OUT=$(TOP) CORNER=slow DATABASE=$(TOP)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# each of the project's own checks must fail on its bad inputs in tests/cases; CI runs the partition's cases,
# and the top's and the flat cases (about 10 minutes) run with the whole sign-off
test-checks: $(LANE)/placed.odb
	scripts/test_checks.sh check_flow check_floorplan scan_shift four_state pin_table

test-checks-all: $(LANE)/placed.odb $(TOP)/placed.odb
	scripts/test_checks.sh

# the project's own checks across the hierarchy, on the sign-off runs of both levels
SIGNOFF_RUNS := LANE=build/signoff/hpt_lane TOP=build/signoff/hpt_top
STA := sta -no_init -no_splash -exit

CHECKS := build/checks

# the four mode and corner sessions run side by side, each on one thread
flat-timing:
	mkdir -p $(CHECKS)
	status=0; sessions=; for mode in func shift; do for corner in slow fast; do \
	  $(SIGNOFF_RUNS) MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for mode in func shift; do for corner in slow fast; do \
	  grep -E '^(FAIL|flat timing|clock |core_clk|lane_clk|ring_clk|all )' $(CHECKS)/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

gray-bus clock-tree latency:
	mkdir -p $(CHECKS)
	$(SIGNOFF_RUNS) $(STA) scripts/$(subst -,_,$@).tcl > $(CHECKS)/$(subst -,_,$@).log 2>&1; \
	  status=$$?; grep -v '^Warning' $(CHECKS)/$(subst -,_,$@).log | tail -40; exit $$status

# floorplan, pin, channel and threshold-voltage targets on the final databases
check-layout: $(LANE)/final.odb $(TOP)/final.odb
	BLOCK=hpt_lane OUT=$(LANE) CORNER=slow STAGE=route DATABASE=$(LANE)/final.odb $(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=hpt_top OUT=$(TOP) CORNER=slow STAGE=route DATABASE=$(TOP)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# every own check on the final layout of both levels; each runs even when one before it fails
own-checks:
	status=0; \
	for target in $(OWN_HIERARCHY_CHECKS) $(OWN_DATABASE_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	for target in $(OWN_SIMULATION_CHECKS); do \
	  $(MAKE) $$target CHECK_LANE_DATABASE=$(LANE)/final.odb CHECK_TOP_DATABASE=$(TOP)/final.odb || status=1; \
	done; \
	exit $$status

# the top's own timing views, one corner a session, for integration
$(TOP)/abstract.hash: $(TOP)/final.odb FORCE
	@flow/stamp.sh $@ $< flow/abstract.tcl $(FLOW_LIB) flow/hpt_top/setup.tcl constraints/hpt_top_func.sdc

$(TOP)/hpt_top.lef: $(TOP)/abstract.hash
	for corner in slow typical fast; do \
	  BLOCK=hpt_top OUT=$(TOP) CORNER=$$corner SOURCE=final $(OPENROAD) flow/abstract.tcl > $(TOP)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# hand-off views of both levels: GDS, LEF, Liberty and SPEF at each corner, netlist, the SDC of each mode, the pin
# table and the manifest; the SPEF is the sign-off run's extraction, so RUN names that run
define write_views
	rm -rf $(1)
	mkdir -p $(1)
	for level in hpt_lane:$(LANE):build/signoff/hpt_lane hpt_top:$(2):$(3); do \
	  IFS=: read block folder run <<< "$$level"; \
	  cp $$folder/final.gds $(1)/$$block.gds; \
	  cp $$folder/final.v $(1)/$$block.v; \
	  cp $$run/parasitics/SS.spef $(1)/$${block}_slow.spef; \
	  cp $$run/parasitics/TT.spef $(1)/$${block}_typical.spef; \
	  cp $$run/parasitics/FF.spef $(1)/$${block}_fast.spef; \
	  cp $$folder/$$block.lef $$folder/$${block}_slow.lib $$folder/$${block}_typical.lib $$folder/$${block}_fast.lib $(1)/; \
	  cp constraints/$${block}_func.sdc constraints/$${block}_shift.sdc $(1)/; \
	  DATABASE=$$folder/final.odb OUT=$(1)/$${block}_pins.csv $(OPENROAD) scripts/pin_table.tcl || exit 1; \
	done
	RELEASE=$(4) scripts/views_manifest.sh $(1) "$(RUN)"
endef

views: $(LANE)/hpt_lane.lef $(TOP)/hpt_top.lef
	$(call write_views,build/views,$(TOP),build/signoff/hpt_top,1.2)

# the whole sign-off: both levels rebuilt to GDS, the command at each level, then the project's own checks. The
# partition's sign-off runs beside the top's flow (5 and 8 threads, each pinned), and the own checks that read only
# the final databases beside the top's sign-off; the checks across the hierarchy read the sign-off runs, so they
# follow them. This is the release target, so each sign-off run applies the release bars (--release: an open item
# fails). Every step runs even when one before it fails, and the target fails if any did
OWN_DATABASE_CHECKS := check-layout test-checks-all
OWN_SIMULATION_CHECKS := scan-shift four-state
OWN_HIERARCHY_CHECKS := flat-timing gray-bus clock-tree latency

signoff:
	mkdir -p build/checks
	status=0; \
	$(MAKE) final-hpt_lane || status=1; \
	signoff run signoff/hpt_lane.toml --release -j 6 > build/checks/signoff_hpt_lane.log 2>&1 & lane=$$!; \
	$(MAKE) final-hpt_top || status=1; \
	wait $$lane || status=1; \
	echo "== signoff run signoff/hpt_lane.toml (build/checks/signoff_hpt_lane.log)"; tail -45 build/checks/signoff_hpt_lane.log; \
	signoff run signoff/hpt_top.toml --release -j 8 > build/checks/signoff_hpt_top.log 2>&1 & top=$$!; \
	for target in $(OWN_DATABASE_CHECKS); do $(MAKE) $$target || status=1; done; \
	for target in $(OWN_SIMULATION_CHECKS); do \
	  $(MAKE) $$target CHECK_LANE_DATABASE=$(LANE)/final.odb CHECK_TOP_DATABASE=$(TOP)/final.odb || status=1; \
	done; \
	wait $$top || status=1; \
	echo "== signoff run signoff/hpt_top.toml (build/checks/signoff_hpt_top.log)"; tail -45 build/checks/signoff_hpt_top.log; \
	$(MAKE) -j 4 --output-sync=target --keep-going $(OWN_HIERARCHY_CHECKS) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(LANE) $(TOP) build/flow

FORCE:
