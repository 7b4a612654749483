SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= a5
NUM_CORES ?= 8
ROUTE_CORES ?= 12
# memory that detailed routing needs, swap not counted: the router keeps every routing window of a
# batch until the batch ends, so its peak follows the windows, not the threads (the same at 4 and 8
# threads on run a2's copy), and run a3v, on the release 1.1 grid, peaked at 34.6 GB; the route
# stage stops before it on a smaller machine
ROUTE_MEMORY_GB ?= 42
FLOW_WORK := $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/asap7/qrd/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/asap7/qrd/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(ORFS_COMMAND) FLOW_VARIANT=$(FLOW_VARIANT) $(FLOW_OPTIONS)

.PHONY: all synth floorplan place cts route final eco stale lanes flow-checks early check-floorplan ci ci-signoff \
	signoff signoff-a0 own-checks drop-placed pin-plan model bench mutants coverage xcheck rangecheck job-starts route-memory \
	docs clean-flow

all: final

include flow/views.mk

# flow stages, each restarted only where its inputs changed, each after the one before it at its own
# thread count (so that a run repeats), and detailed routing only after the memory check
stale:
	flow/stages.sh check $(RESULTS) "$(DONT_USE)"

synth: stale
	$(ORFS) synth
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

floorplan: synth
	$(ORFS) floorplan
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

place: floorplan
	$(ORFS) place
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

cts: place
	$(ORFS) cts
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

route: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) grt
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"
	if [ ! -f $(RESULTS)/5_2_route.odb ]; then
	  scripts/route_memory.sh $(ROUTE_MEMORY_GB) $(ROUTE_CORES)
	fi
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

final: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"

# ECO on the routed database of a revision, written as the revision with an 'e' appended. Threshold
# swaps come first (clock skew to 70 ps at the slow corner, the port registers to within 40 ps of the
# mean arrival at both corners, setup 5 ps past zero), and only where they leave a violation do slew,
# setup and hold repair with new cells follow, with legalisation of the touched cells only, rerouting
# of their nets and fill. Then the final report and GDS, and threshold swaps for hold and setup on the
# routed wires with sign-off's extraction of them, and the final report and GDS again.
ECO_VARIANT = $(FLOW_VARIANT)e
ECO_RESULTS = $(FLOW_WORK)/results/asap7/qrd/$(ECO_VARIANT)
# The ECO times the routed database with sign-off's own extraction of it (8 min on run a5), and
# brings the registers on port paths within ECO_PORT_SKEW_TARGET ps of the mean clock arrival at both
# corners, against sign-off's limit of 5% of the period (50.9 ps)
ECO_PARASITICS = build/signoff-$(FLOW_VARIANT)-parasitics
ECO_ROUTED_PARASITICS = build/signoff-$(ECO_VARIANT)-parasitics
ECO_PORT_SKEW_TARGET = 40

# An ECO's detailed routing runs in sessions of its own (flow/eco_route.tcl), from the database that
# the ECO's first session wrote with the repaired nets unrouted: (1) results folder, (2) stage name,
# (3) flow variant, (4) more variables. A session that stops on DRT-1231 names the pin's net, and the
# next session routes that net again too, up to five sessions in all.
define eco_route
if [ -f $(1)/$(2)_unrouted.odb ]; then
  for attempt in 1 2 3 4 5; do
    rm -f $(1)/$(2)_retry
    $(ORFS_COMMAND) FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES) ECO_STEM=$(2) $(4) \
      RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route_$$attempt run || true
    if [ -f $(1)/6_1_fill.odb ] || [ ! -f $(1)/$(2)_retry ]; then
      break
    fi
  done
fi
ls $(1)/6_1_fill.odb > /dev/null
endef

eco: final
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_eco_*
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	signoff run signoff/qrd.toml -D rev=$(FLOW_VARIANT) --only parasitics --out $(ECO_PARASITICS)
	$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) ECO_BASE=../$(FLOW_VARIANT) \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics ECO_PORT_SKEW_TARGET=$(ECO_PORT_SKEW_TARGET) \
	  ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_SKEW_TARGET=70 ECO_CLOCK_HOLD_ALLOWANCE=15 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(call eco_route,$(ECO_RESULTS),6_eco,$(ECO_VARIANT))
	$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	# threshold swaps on the routed wires, timed with sign-off's extraction of them (flow/eco_swaps.tcl),
	# then the final report and the GDS again
	signoff run signoff/qrd.toml -D rev=$(ECO_VARIANT) --only parasitics --out $(ECO_ROUTED_PARASITICS)
	$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) ECO_BASE=. \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_ROUTED_PARASITICS)/parasitics ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_swaps.tcl RUN_LOG_NAME_STEM=6_eco_routed_swaps run
	$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds

# The A0 revision that is signed off, and on whose routed database B0 starts: the ECO of the flow's
# routed database unless ECO=0. Without the ECO, run a5's routed database misses setup at SS
# (-3.2 ps on sign-off's extraction, runs/release-1.2.rst), so ECO=0 only signs off the flow alone.
ECO ?= 1
SIGNED = $(if $(filter 1,$(ECO)),$(ECO_VARIANT),$(FLOW_VARIANT))

include flow/b0.mk

# cell count at each accepted lane count, the parameter set on the synthesis command line (make -j3 lanes)
LANE_COUNTS = 3 4 5

lanes: $(addprefix lanes-,$(LANE_COUNTS))
	for lanes in $(LANE_COUNTS); do
	  echo "LANES $$lanes: $$(grep -m1 -E '^ +[0-9]+ .*cells$$' $(FLOW_WORK)/reports/asap7/qrd/lanes$$lanes/synth_stat.txt)"
	done

lanes-%:
	$(ORFS_COMMAND) FLOW_VARIANT=lanes$* VERILOG_TOP_PARAMS="LANES $*" $(FLOW_WORK)/results/asap7/qrd/lanes$*/1_2_yosys.v

# the flow through global placement, with the constraints held to the netlist
flow-checks:
	if [ -n "$(SYNTH_CACHE)" ]; then
	  flow/stages.sh seed $(RESULTS) "$(DONT_USE)" $(SYNTH_CACHE)
	fi
	flow/stages.sh check $(RESULTS) "$(DONT_USE)"
	$(ORFS) 3_3_place_gp
	flow/stages.sh record $(RESULTS) "$(DONT_USE)"
	ls $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log > /dev/null
	if grep -HE "^\[WARNING STA-[0-9]+\] [a-z ]+'[^']*' (clock )?not found" $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log; then
	  echo "the constraints name objects that the netlist does not have"
	  exit 1
	fi

early: flow-checks
	signoff run signoff/qrd.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

check-floorplan: flow-checks
	MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed 's/^[^:]*: *//')
	MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed 's/^[^:]*: *//')
	export MIN_ROUTING_LAYER MAX_ROUTING_LAYER
	DATABASE=$(RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	if DATABASE=$(RESULTS)/3_3_place_gp.odb CASE=tests/cases/floorplan_bad.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/flow/check_floorplan_bad.log; then
	  echo "the floorplan check passed a database with a turned bank, a moved pin and a broken chain"
	  exit 1
	fi
	grep "^FAIL" build/flow/check_floorplan_bad.log

# Sign-off of both revisions. A0 is the ECO of the flow's routed database, or with ECO=0 the routed
# database itself; RECORD=1 writes the figures of each to runs/signoff.csv. A0 is signed off with the
# project's own checks beside it, and then B0 is built on A0's routed database and signed off with its own checks.
# The two run one after the other, because A0's sign-off beside B0's detailed routing took 80 GB of
# memory and swap in release 1.0. Both logs are printed at the end, and a fail in either fails the
# target. The ECO target is phony, so the two sign-offs are told (BUILT=1) that A0 is built already.
signoff: $(if $(filter 1,$(ECO)),eco,final)
	mkdir -p build
	status=0
	$(MAKE) --no-print-directory signoff-a0 BUILT=1 > build/signoff-a0.log 2>&1 || status=1
	$(MAKE) --no-print-directory signoff-b0 BUILT=1 > build/signoff-b0.log 2>&1 || status=1
	cat build/signoff-a0.log build/signoff-b0.log
	exit $$status

signoff-a0: $(if $(BUILT),,$(if $(filter 1,$(ECO)),eco,final))
	status=0
	scripts/own_checks.sh $(FLOW_WORK)/results/asap7/qrd/$(SIGNED) $(LOGS) > build/own-checks-$(SIGNED).log 2>&1 &
	checks=$$!
	signoff run signoff/qrd.toml -D rev=$(SIGNED) $(if $(filter 1,$(RECORD)),--record) --out build/signoff-$(SIGNED) || status=1
	wait $$checks || status=1
	scripts/own_checks.sh --clock-skew $(FLOW_WORK)/results/asap7/qrd/$(SIGNED) build/signoff-$(SIGNED) \
	  >> build/own-checks-$(SIGNED).log 2>&1 || status=1
	cat build/own-checks-$(SIGNED).log
	exit $$status

# every own check but clock_skew, which then reads the parasitics of the revision's last sign-off run
own-checks:
	status=0
	scripts/own_checks.sh $(RESULTS) $(LOGS) || status=1
	scripts/own_checks.sh --clock-skew $(RESULTS) build/signoff-$(FLOW_VARIANT) || status=1
	exit $$status

# the pin plan as the floorplan holds it, for doc/integration.rst
pin-plan: floorplan
	mkdir -p build/pin-plan
	VIEWS_ODB=$(RESULTS)/2_floorplan.odb VIEWS_PINS=build/pin-plan/pins.csv \
	  openroad -no_init -no_splash -exit flow/views_pins.tcl
	python3 scripts/pin_plan_table.py build/pin-plan/pins.csv doc/pins.rst

# static drop on the placed database with the tree, before routing; every net toggles at ACTIVITY
DROP_ACTIVITY ?= 0.125
drop-placed: cts
	mkdir -p build/drop-$(FLOW_VARIANT)
	DATABASE=$(RESULTS)/4_cts.odb SOURCES=signoff/qrd.toml ACTIVITY=$(DROP_ACTIVITY) OUT=build/drop-$(FLOW_VARIANT) \
	  openroad -no_init -no_splash -exit scripts/drop_placed.tcl | tee build/drop-$(FLOW_VARIANT)/drop.log | \
	  grep -E "^Total power|Worstcase IR|Percentage drop"
	for net in VDD VSS; do
	  echo "$$net, lowest supply at a cell pin:"
	  tail -n +2 build/drop-$(FLOW_VARIANT)/$$net.voltage.csv | sort -t, -k6 -g | \
	    awk -F, 'NR <= 3 {printf "  %.2f mV at %s (%s, %s)\n", (0.7 - $$6) * 1000, $$1, $$4, $$5}'
	done

# reference model: regenerate the scenario vectors, replay them, check the planned schedule
model:
	python3 model/gen_cases.py
	python3 model/qrd_model.py $$(dirname $$(ls tests/cases/*/counts.hex))
	python3 model/schedule.py
	git diff --exit-code --stat tests/cases

bench:
	signoff run signoff/qrd.toml --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run signoff/qrd.toml --only mutants --out build/signoff-mutants

coverage:
	signoff run signoff/qrd.toml --only coverage --out build/signoff-coverage

# four-state reset simulation of the RTL, and the same check seen to fail on an unreset register
xcheck:
	scripts/xcheck.sh
	if scripts/xcheck.sh tests/cases/checks/unreset.json > build/xcheck_bad.log 2>&1; then
	  echo "the four-state check passed a design with an unreset control register"
	  exit 1
	fi

# bench builds of this makefile, with the kit's models of the memories and of the cells in the RTL
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
SIM_MODELS = python3 scripts/sim_models.py $(KIT_MODELS)/fakeram_256x64.v $(KIT_MODELS)/fakeram7_256x34.v \
	$(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_FILES = python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'

# the bench with the cell-file row check bound in, every run of design.json, and the check seen to
# fail on a write and on a read past the last row of column 3
RANGECHECK = build/rangecheck/check

rangecheck:
	rm -rf $(RANGECHECK)
	mkdir -p $(RANGECHECK)

	$(BENCH_VERILATOR) --Mdir $(RANGECHECK)/overrun --top-module cell_file_overrun rtl/cell_file.sv tb/cell_file_bounds.sv \
	  tests/cases/checks/cell_file_overrun.sv > $(RANGECHECK)/overrun.log 2>&1
	for access in write read; do
	  if $(RANGECHECK)/overrun/Vcell_file_overrun +access=$$access > $(RANGECHECK)/$$access.log 2>&1; then
	    echo "the cell-file row check passed a $$access past the last row of column 3"
	    exit 1
	  fi
	  grep "legal cells passed" $(RANGECHECK)/$$access.log > /dev/null
	  grep "cell file $$access past the last row: port 1, column 3, row 3" $(RANGECHECK)/$$access.log
	done

	$(SIM_MODELS) --out $(RANGECHECK)/models.v
	$(BENCH_FILES) > $(RANGECHECK)/files.txt
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(RANGECHECK)/plusargs.txt
	$(BENCH_VERILATOR) --Mdir $(RANGECHECK)/bench --top-module qrd_tb -o bench $(RANGECHECK)/models.v \
	  $$(cat $(RANGECHECK)/files.txt) tb/cell_file_bounds.sv > $(RANGECHECK)/bench.log 2>&1

	run=0
	failed=0
	while read -r plusargs; do
	  run=$$((run + 1))
	  log=$(RANGECHECK)/run$$run.log
	  if timeout 120 $(RANGECHECK)/bench/bench $$plusargs > $$log 2>&1 && grep -q "^BENCH PASS" $$log \
	      && ! grep -q "past the last row" $$log; then
	    echo "pass $$plusargs"
	  else
	    echo "FAIL $$plusargs ($$log)"
	    grep -m1 "past the last row" $$log || true
	    failed=$$((failed + 1))
	  fi
	done < $(RANGECHECK)/plusargs.txt
	echo "$$failed of $$run bench runs failed with the cell-file row check"
	[ $$failed -eq 0 ]

# the bench with the STATUS checker bound into ahb_regs: the coherence run on the crossing as written and
# under the skew model from several seeds, the register runs under the skew model, and the check seen to
# fail on a STATUS word taken from the synchroniser without two agreeing samples. The runs are short, so
# the C++ is compiled without optimisation, which builds in a quarter of the time.
STATUS_SKEW = build/status-skew
STATUS_SKEW_SEEDS = 1 2 3 4 5 6 7 8

.PHONY: status-skew
status-skew:
	rm -rf $(STATUS_SKEW)
	mkdir -p $(STATUS_SKEW)/unagreed
	VERILATOR="verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

	python3 scripts/sim_models.py --out $(STATUS_SKEW)/models.v $(KIT_MODELS)/fakeram_256x64.v \
	  $(KIT_MODELS)/fakeram7_256x34.v $(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(KIT_MODELS)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
	files=$$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
	$$VERILATOR --Mdir $(STATUS_SKEW)/bench --top-module qrd_tb -o bench $(STATUS_SKEW)/models.v $$files \
	  tb/status_skew.sv > $(STATUS_SKEW)/bench.log 2>&1
	sed -f tests/cases/checks/status_unagreed.sed rtl/ahb_regs.sv > $(STATUS_SKEW)/unagreed/ahb_regs.sv
	files=$$(echo $$files | sed "s#rtl/ahb_regs.sv#$(STATUS_SKEW)/unagreed/ahb_regs.sv#")
	$$VERILATOR --Mdir $(STATUS_SKEW)/unagreed --top-module qrd_tb -o bench $(STATUS_SKEW)/models.v $$files \
	  tb/status_skew.sv > $(STATUS_SKEW)/unagreed.log 2>&1

	runs=("+test=coherence" "+test=ahb +then=busy +status_skew" "+test=rst_hclk +then=counters +status_skew")
	for seed in $(STATUS_SKEW_SEEDS); do
	  runs+=("+test=coherence +status_skew +seed=$$seed")
	done
	failed=0
	for plusargs in "$${runs[@]}"; do
	  log=$(STATUS_SKEW)/$$(echo $$plusargs | tr -d + | tr ' =' '_-').log
	  if timeout 120 $(STATUS_SKEW)/bench/bench $$plusargs > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then
	    echo "pass $$plusargs"
	  else
	    echo "FAIL $$plusargs ($$log)"
	    grep -m1 "BENCH FAIL" $$log || true
	    failed=$$((failed + 1))
	  fi
	  grep "^coherence: from" $$log || true
	done
	echo "$$failed of $${#runs[@]} runs failed with the STATUS checker"

	if timeout 120 $(STATUS_SKEW)/unagreed/bench +test=coherence +status_skew > $(STATUS_SKEW)/unagreed_run.log 2>&1 \
	    && grep -q "^BENCH PASS" $(STATUS_SKEW)/unagreed_run.log; then
	  echo "the STATUS check passed a word taken from the synchroniser without two agreeing samples"
	  exit 1
	fi
	grep -m1 "BENCH FAIL STATUS reads .*, a state the engine never had" $(STATUS_SKEW)/unagreed_run.log

# Job starts against the sequencer's slot streams, at 4 lanes and at 3: a second job offered at every
# gap after the first in each mode, and jobs of one mode queued behind held results. A queued job
# starts when a held result leaves, beside the job in flight. Holds of 300 to 700 cycles (1 to 500
# for extensions) end while that job is in its last slots at both lane counts, where a start can
# meet a slot stream moving on. The bench sets no parameter, so each build reads a copy of the top
# with its LANES default changed, and every run must report that lane count from the PARAMS register.
JOB_STARTS = build/job-starts
JOB_START_RUNS = test=gaps,scenario=gaps_evaluate_odd test=gaps,scenario=gaps_evaluate_even \
	test=gaps,scenario=gaps_store_odd test=gaps,scenario=gaps_store_even test=gaps,scenario=gaps_extend_odd \
	test=gaps,scenario=gaps_extend_even test=queued,scenario=queued_evaluate,hold_min=300,hold_max=700,seed=1 \
	test=queued,scenario=queued_store,hold_min=300,hold_max=700,seed=2 \
	test=queued,scenario=queued_extend,hold_min=1,hold_max=500,seed=3 \
	test=queued,scenario=queued_extend,hold_min=1,hold_max=500,seed=4

job-starts:
	rm -rf $(JOB_STARTS)
	mkdir -p $(JOB_STARTS)
	$(SIM_MODELS) --out $(JOB_STARTS)/models.v
	failed=0
	for lanes in 4 3; do
	  build=$(JOB_STARTS)/lanes$$lanes
	  mkdir -p $$build
	  sed "s/parameter int LANES = 4$$/parameter int LANES = $$lanes/" rtl/qrd.sv > $$build/qrd.sv
	  grep -q "parameter int LANES = $$lanes$$" $$build/qrd.sv
	  $(BENCH_VERILATOR) --Mdir $$build --top-module qrd_tb -o bench $(JOB_STARTS)/models.v \
	    $$($(BENCH_FILES) | sed "s#rtl/qrd\.sv#$$build/qrd.sv#") > $$build/build.log 2>&1
	  for run in $(JOB_START_RUNS); do
	    log=$$build/$$run.log
	    if timeout 120 $$build/bench +$${run//,/ +} > $$log 2>&1 && grep -q "^BENCH PASS" $$log \
	        && grep -q " at $$lanes lanes$$" $$log; then
	      echo "pass LANES $$lanes $$run"
	    else
	      echo "FAIL LANES $$lanes $$run ($$log)"
	      grep -m1 "BENCH FAIL" $$log || true
	      failed=$$((failed + 1))
	    fi
	  done
	done
	echo "$$failed job-start runs failed"
	[ $$failed -eq 0 ]

docs:
	for file in doc/*.rst runs/*.rst; do
	  python3 -m docutils --halt=warning $$file > /dev/null
	done

ci-signoff:
	signoff run signoff/qrd.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# CI places its own variant without timing- and routability-driven global placement, which none of its
# checks needs. The steps that need no flow result run beside the flow, and early beside check-floorplan
# once the flow has placed. Steps in the background write their logs to build/ci, printed after the flow.
CI_OPTIONS = FLOW_VARIANT=ci FLOW_OPTIONS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
CI_MAKE = $(MAKE) --no-print-directory $(CI_OPTIONS)

ci:
	rm -rf build/ci
	mkdir -p build/ci
	declare -A jobs
	background=(ci-signoff xcheck rangecheck route-memory status-skew job-starts)
	for step in "$${background[@]}"; do
	  $(CI_MAKE) $$step > build/ci/$$step.log 2>&1 &
	  jobs[$$step]=$$!
	done

	failed=()
	if $(CI_MAKE) flow-checks; then
	  # Both steps name flow-checks as a prerequisite. It is up to date here, and two runs of it at once
	  # would race on the stage records, so -o keeps it from running again.
	  $(CI_MAKE) -o flow-checks early > build/ci/early.log 2>&1 &
	  jobs[early]=$$!
	  background+=(early)
	  $(CI_MAKE) -o flow-checks check-floorplan || failed+=(check-floorplan)
	else
	  failed+=(flow-checks early check-floorplan)
	fi

	for step in "$${background[@]}"; do
	  wait $${jobs[$$step]} || failed+=($$step)
	  cat build/ci/$$step.log
	done
	for step in "$${failed[@]}"; do
	  echo "make $$step failed"
	done
	echo "$${#failed[@]} steps failed"
	[ $${#failed[@]} -eq 0 ]

# the memory check before detailed routing, seen to stop on a machine of 47 GB without swap
route-memory:
	mkdir -p build
	if MEMINFO=tests/cases/checks/meminfo_small.txt scripts/route_memory.sh $(ROUTE_MEMORY_GB) $(ROUTE_CORES) \
	    > build/route_memory_bad.log; then
	  echo "the memory check let detailed routing start on 31 GB of memory and 24 GB of swap"
	  exit 1
	fi
	grep "needs about $(ROUTE_MEMORY_GB) GB" build/route_memory_bad.log

clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/qrd/$(FLOW_VARIANT)
