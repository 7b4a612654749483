# revisions
# A0 is the ECO of the flow's run at the base limits. B0 is the ECO of A0's routed database with its
# own constraints (hold uncertainty 10 ps, data transition 180 ps).
VIEWS_REVISIONS ?= a0 b0
VIEWS_RESULTS_a0 ?= $(FLOW_WORK)/results/asap7/qrd/$(FLOW_VARIANT)e
VIEWS_FUNC_SDC_a0 ?= constraints/qrd_func.sdc
VIEWS_SHIFT_SDC_a0 ?= constraints/qrd_shift.sdc
VIEWS_RESULTS_b0 ?= $(FLOW_WORK)/results/asap7/qrd/b0
VIEWS_FUNC_SDC_b0 ?= constraints/qrd_b0_func.sdc
VIEWS_SHIFT_SDC_b0 ?= constraints/qrd_b0_shift.sdc

VIEWS_DIR ?= build/views
VIEWS_CORNERS ?= slow fast typical
VIEWS_EXTRACT ?= 1
ifeq ($(filter 0 1,$(VIEWS_EXTRACT)),)
  $(error VIEWS_EXTRACT must be 1, or 0 for a test on a database without wires)
endif

.PHONY: views views-revision views-inputs $(addprefix views-,$(VIEWS_REVISIONS))

views: $(addprefix views-,$(VIEWS_REVISIONS))

$(addprefix views-,$(VIEWS_REVISIONS)): views-%:
	$(MAKE) --no-print-directory VIEWS_REVISION=$* views-revision

# one revision
VIEWS_REVISION ?= a0
VIEWS_RESULTS ?= $(VIEWS_RESULTS_$(VIEWS_REVISION))
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_FUNC_SDC ?= $(VIEWS_FUNC_SDC_$(VIEWS_REVISION))
VIEWS_SHIFT_SDC ?= $(VIEWS_SHIFT_SDC_$(VIEWS_REVISION))
VIEWS_OUT = $(VIEWS_DIR)/$(VIEWS_REVISION)

VIEWS_LIBRARIES_slow = SLOW_LIB_FILES
VIEWS_LIBRARIES_fast = FAST_LIB_FILES
VIEWS_LIBRARIES_typical = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_CONDITIONS_slow = SS 0.63 V 100 C
VIEWS_CONDITIONS_fast = FF 0.77 V 0 C
VIEWS_CONDITIONS_typical = TT 0.70 V 25 C
views_libraries = $$(for name in $(VIEWS_LIBRARIES_$(1)); do sed -n "s/^$$name: //p" $(VIEWS_OUT)/flow_variables.txt; done)

VIEWS_SPEF_FILES = $(if $(filter 1,$(VIEWS_EXTRACT)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/qrd_$(corner).spef))
VIEWS_FILES = $(addprefix $(VIEWS_OUT)/qrd,.gds .lef .v _pins.csv _func.sdc _shift.sdc _func_model.sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/qrd_$(corner).lib) $(VIEWS_SPEF_FILES)

views-revision: $(VIEWS_OUT)/MANIFEST.txt

views-inputs:

$(VIEWS_OUT)/logs:
	mkdir -p $@

# The databases are not prerequisites, because the flow has rules that would build them. Their
# names, sizes and times stand here instead, and this file is rewritten only when one of them or
# another input changes, so that every view is then remade.
$(VIEWS_OUT)/inputs.txt: views-inputs | $(VIEWS_OUT)/logs
	for file in $(VIEWS_ODB) $(VIEWS_GDS); do
	  if [ ! -f $$file ]; then
	    echo "$$file does not exist: the views are written from the routed database of the revision" >&2
	    exit 1
	  fi
	done
	{
	  stat -L -c '%n %s %Y' $(abspath $(VIEWS_ODB) $(VIEWS_GDS))
	  echo "$(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) VIEWS_EXTRACT=$(VIEWS_EXTRACT)"
	} > $@.tmp
	if cmp -s $@.tmp $@; then
	  rm $@.tmp
	else
	  mv $@.tmp $@
	fi

# the flow's own library lists and extraction rules
$(VIEWS_OUT)/flow_variables.txt: flow/config.mk | $(VIEWS_OUT)/logs
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-RCX_RULES print-SET_RC_TCL print-PLATFORM_TCL > $@.tmp
	mv $@.tmp $@

# layout
$(VIEWS_OUT)/qrd.gds: $(VIEWS_OUT)/inputs.txt | $(VIEWS_OUT)/logs
	cp $(VIEWS_GDS) $@

# abstract and netlist
$(VIEWS_OUT)/qrd.lef $(VIEWS_OUT)/qrd.v &: $(VIEWS_OUT)/inputs.txt flow/views.tcl | $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_OUT)/qrd.lef.tmp VIEWS_NETLIST=$(VIEWS_OUT)/qrd.v.tmp \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(VIEWS_OUT)/logs/qrd_lef.log
	mv $(VIEWS_OUT)/qrd.lef.tmp $(VIEWS_OUT)/qrd.lef
	mv $(VIEWS_OUT)/qrd.v.tmp $(VIEWS_OUT)/qrd.v

# pin order
$(VIEWS_OUT)/qrd_pins.csv: $(VIEWS_OUT)/inputs.txt flow/views_pins.tcl | $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_PINS=$@.tmp \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/views_pins.tcl 2>&1 | tee $(VIEWS_OUT)/logs/qrd_pins.log
	mv $@.tmp $@

# parasitics
# The kit's extraction rules describe a single process corner, so every corner's file holds the
# same parasitics.
$(VIEWS_OUT)/qrd_%.spef: $(VIEWS_OUT)/inputs.txt $(VIEWS_OUT)/flow_variables.txt flow/views_extract.tcl \
		| $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$@.tmp VIEWS_RCX_RULES=$$(sed -n 's/^RCX_RULES: //p' $(VIEWS_OUT)/flow_variables.txt) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/views_extract.tcl 2>&1 | tee $(VIEWS_OUT)/logs/qrd_$*_spef.log
	mv $@.tmp $@

# the SDC check, seen to fail once on constraints that still hold Tcl
$(VIEWS_OUT)/logs/check_sdc_case.log: scripts/check_sdc.tcl tests/cases/checks/sdc_tcl.sdc | $(VIEWS_OUT)/logs
	if tclsh scripts/check_sdc.tcl tests/cases/checks/sdc_tcl.sdc > $@.tmp; then
	  echo "the SDC check passed tests/cases/checks/sdc_tcl.sdc, which holds Tcl" >&2
	  exit 1
	fi
	grep "^CHECK FAIL" $@.tmp
	mv $@.tmp $@

# constraints
# Each mode's SDC is read against the database with the port budgets counted from the built tree,
# and written back by the tool as plain SDC.
$(VIEWS_OUT)/qrd_func.sdc: VIEWS_MODE_SDC = $(VIEWS_FUNC_SDC)
$(VIEWS_OUT)/qrd_shift.sdc: VIEWS_MODE_SDC = $(VIEWS_SHIFT_SDC)
$(VIEWS_OUT)/qrd_func.sdc $(VIEWS_OUT)/qrd_shift.sdc: $(VIEWS_OUT)/qrd_%.sdc: $(VIEWS_OUT)/inputs.txt \
		$(VIEWS_OUT)/flow_variables.txt $(VIEWS_SPEF_FILES) $(wildcard constraints/*.sdc) flow/views_sdc.tcl \
		scripts/check_sdc.tcl $(VIEWS_OUT)/logs/check_sdc_case.log | $(VIEWS_OUT)/logs
	$(foreach corner,$(VIEWS_CORNERS),export VIEWS_LIBERTY_$(corner)="$(call views_libraries,$(corner))";)
	$(foreach corner,$(VIEWS_CORNERS),export VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/qrd_$(corner).spef;)
	export VIEWS_SET_RC=$$(sed -n 's/^SET_RC_TCL: //p' $(VIEWS_OUT)/flow_variables.txt)
	export VIEWS_PLATFORM_TCL=$$(sed -n 's/^PLATFORM_TCL: //p' $(VIEWS_OUT)/flow_variables.txt)
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_EXTRACT=$(VIEWS_EXTRACT) \
	  VIEWS_SDC=$(VIEWS_MODE_SDC) VIEWS_SDC_OUT=$@.tmp \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/views_sdc.tcl 2>&1 | tee $(VIEWS_OUT)/logs/qrd_$*_sdc.log
	tclsh scripts/check_sdc.tcl $@.tmp | tee $(VIEWS_OUT)/logs/check_sdc_$*.log
	mv $@.tmp $@

# write_timing_model adds the clock port's driving cell to every arc, so the models are written from a
# copy of the functional constraints without set_driving_cell.
$(VIEWS_OUT)/qrd_func_model.sdc: $(VIEWS_OUT)/qrd_func.sdc
	grep -vE '^\s*set_driving_cell' $< > $@.tmp
	if grep -n set_driving_cell $@.tmp; then
	  echo "set_driving_cell left in $@" >&2
	  exit 1
	fi
	mv $@.tmp $@

# timing models
# Each corner is written in its own session. With several corners loaded the fast model takes the slow
# clock-to-output, and hold at the parent is lost.
$(VIEWS_OUT)/qrd_%.lib: $(VIEWS_OUT)/inputs.txt $(VIEWS_OUT)/qrd_func_model.sdc $(VIEWS_OUT)/flow_variables.txt \
		$(if $(filter 1,$(VIEWS_EXTRACT)),$(VIEWS_OUT)/qrd_%.spef) flow/views_timing.tcl | $(VIEWS_OUT)/logs
	export VIEWS_LIBERTY="$(call views_libraries,$*)"
	export VIEWS_SET_RC=$$(sed -n 's/^SET_RC_TCL: //p' $(VIEWS_OUT)/flow_variables.txt)
	export VIEWS_PLATFORM_TCL=$$(sed -n 's/^PLATFORM_TCL: //p' $(VIEWS_OUT)/flow_variables.txt)
	VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_OUT)/qrd_func_model.sdc VIEWS_EXTRACT=$(VIEWS_EXTRACT) \
	  VIEWS_SPEF=$(VIEWS_OUT)/qrd_$*.spef VIEWS_TIMING_MODEL=$@.tmp \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/views_timing.tcl 2>&1 | tee $(VIEWS_OUT)/logs/qrd_$*.log
	mv $@.tmp $@

# manifest
$(VIEWS_OUT)/MANIFEST.txt: $(VIEWS_FILES)
	rules=$$(sed -n 's/^RCX_RULES: //p' $(VIEWS_OUT)/flow_variables.txt)
	{
	  echo "Revision $(VIEWS_REVISION), generated by make views from $(VIEWS_ODB)."
	  if [ "$(VIEWS_EXTRACT)" = 0 ]; then
	    echo "VIEWS_EXTRACT=0: a test on a database without wires, not a hand-off."
	  fi
	  echo
	  printf '%-20s %-8s %s\n' file corner source
	  printf '%-20s %-8s %s\n' qrd.gds - "$(VIEWS_GDS)"
	  printf '%-20s %-8s %s\n' qrd.lef - "write_abstract_lef -bloat_occupied_layers"
	  printf '%-20s %-8s %s\n' qrd.v - "write_verilog without taps, fillers and decaps"
	  printf '%-20s %-8s %s\n' qrd_pins.csv - "pin order, flow/views_pins.tcl"
	  printf '%-20s %-8s %s\n' qrd_func.sdc - "write_sdc after $(VIEWS_FUNC_SDC) with the built tree"
	  printf '%-20s %-8s %s\n' qrd_shift.sdc - "write_sdc after $(VIEWS_SHIFT_SDC) with the built tree"
	  printf '%-20s %-8s %s\n' qrd_func_model.sdc - "qrd_func.sdc without set_driving_cell"
	  $(foreach corner,$(VIEWS_CORNERS),printf '%-20s %-8s %s\n' qrd_$(corner).lib $(corner) \
	    "write_timing_model, $(VIEWS_CONDITIONS_$(corner)), qrd_func_model.sdc, $(if $(VIEWS_SPEF_FILES),qrd_$(corner).spef,wires estimated from placement for tests)";)
	  $(foreach file,$(notdir $(VIEWS_SPEF_FILES)),printf '%-20s %-8s %s\n' $(file) $(patsubst qrd_%.spef,%,$(file)) \
	    "extract_parasitics with $$rules";)
	  echo
	  (cd $(VIEWS_OUT) && sha256sum $(notdir $^))
	} > $@.tmp
	mv $@.tmp $@
