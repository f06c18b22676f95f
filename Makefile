DESIGN ?= corncrake_exc
NUM_THREADS ?= 8
FIR_TAPS ?= 6
RTL_FILES ?=
BUILD ?= build
PYTHON_EXE ?= python3

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK_DIR := flow/$(DESIGN)
BLOCK_BUILD := $(BUILD)/$(DESIGN)
KIT_DIR := $(BUILD)/kit
CONFIG := signoff/$(DESIGN).toml
RTL := $(or $(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LIBRARY := flow/lib/session.sh flow/lib/common.tcl $(BLOCK_DIR)/setup.tcl

export BLOCK_DIR KIT_DIR NUM_THREADS FIR_TAPS RTL_FILES
export BUILD_DIR := $(BLOCK_BUILD)
export TMPDIR ?= /tmp

# OpenROAD runs with address-space randomization off (setarch -R). With it on, two placements from the same
# inputs at 8 threads parted after the placer's first timing-driven step; with it off, two at 3 threads gave the
# same databases byte for byte, so that a build repeats at a fixed NUM_THREADS. Every tool session of the flow
# also gets a fixed environment, since with randomization off a longer or shorter environment alone changed the
# design (runs/reproducibility.rst)
SESSION := flow/lib/session.sh
NO_ASLR := setarch $(shell uname -m) -R
OPENROAD := $(SESSION) $(NO_ASLR) openroad -threads $(NUM_THREADS) -no_init -exit
GUI := $(SESSION) timeout 900 xvfb-run -a $(NO_ASLR) openroad -gui -threads $(NUM_THREADS) -no_init
PYTHON := $(SESSION) $(shell command -v $(PYTHON_EXE))

# a stage reruns when the content of its inputs changes; each fingerprint is rewritten only when it differs
define fingerprint
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all kit synth change-synth change floorplan pdn global place scan cts route final gds views reports bench mutants coverage unit early \
	check-floorplan check-scan four-state eco clock-report port-report liberty-readback power-breakdown handoff-views npc-pairs \
	signoff ci clean FORCE
all: reports

kit: $(KIT_DIR)/kit.sha
synth: $(BLOCK_BUILD)/synth/$(DESIGN).v
floorplan: $(BLOCK_BUILD)/floorplan/$(DESIGN).odb
pdn: $(BLOCK_BUILD)/pdn/$(DESIGN).odb
place: $(BLOCK_BUILD)/place/$(DESIGN).odb
scan: $(BLOCK_BUILD)/scan/$(DESIGN).odb
PLACE_TIMING := $(BLOCK_BUILD)/place/reports/func_summary.txt $(BLOCK_BUILD)/place/reports/shift_summary.txt
reports: $(PLACE_TIMING) $(BLOCK_BUILD)/place/reports/place.png

# run-time copies of the SRAM views
$(KIT_DIR)/inputs.sha: FORCE
	$(call fingerprint,flow/lib/kit.tcl,$(PDK_ROOT))
$(KIT_DIR)/kit.sha: $(KIT_DIR)/inputs.sha
	tclsh flow/lib/kit.tcl $(KIT_DIR)
	sha256sum $(KIT_DIR)/*.lef $(KIT_DIR)/*.lib > $@

# engineering change 2: the layout of revision B is built from the source as it was laid out, which the change's
# patch applied in reverse gives back, and the change is made on its routed database (the change stage below);
# sign-off's equivalence holds the result to the synthesis of the changed source
CHANGE_PATCH := eco/linear_settle.patch
CHANGED_RTL := rtl/exc_solver.v
BASE_SOURCE := $(BUILD)/base_source
LAYOUT_RTL := $(foreach file,$(RTL),$(if $(filter $(CHANGED_RTL),$(file)),$(BASE_SOURCE)/$(file),$(file)))
$(BASE_SOURCE)/%: % $(CHANGE_PATCH)
	@mkdir -p $(@D)
	cp $< $@.new
	patch --quiet --reverse --no-backup-if-mismatch $@.new $(CHANGE_PATCH)
	mv $@.new $@

# synthesis of the layout's source
$(BLOCK_BUILD)/synth/inputs.sha: FORCE $(addprefix $(BASE_SOURCE)/,$(CHANGED_RTL)) | $(KIT_DIR)/kit.sha
	$(call fingerprint,$(LAYOUT_RTL) $(KIT_DIR)/kit.sha $(SESSION) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/synth.tcl flow/lib/abc_delay.script,FIR_TAPS=$(FIR_TAPS))
$(BLOCK_BUILD)/synth/$(DESIGN).v: $(BLOCK_BUILD)/synth/inputs.sha
	RTL_FILES="$(LAYOUT_RTL)" $(SESSION) yosys -c $(BLOCK_DIR)/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	tail -6 $(@D)/synth_stat.txt

# synthesis of the changed source by the same script, in the change stage's folder: the netlist that sign-off
# holds the final one to
CHANGE_BUILD := $(BLOCK_BUILD)/change
change-synth: $(CHANGE_BUILD)/synth/$(DESIGN).v
$(CHANGE_BUILD)/synth/inputs.sha: FORCE | $(KIT_DIR)/kit.sha
	$(call fingerprint,$(RTL) $(KIT_DIR)/kit.sha $(SESSION) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/synth.tcl flow/lib/abc_delay.script,FIR_TAPS=$(FIR_TAPS))
$(CHANGE_BUILD)/synth/$(DESIGN).v: $(CHANGE_BUILD)/synth/inputs.sha
	BUILD_DIR=$(CHANGE_BUILD) RTL_FILES="$(RTL)" $(SESSION) yosys -c $(BLOCK_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	tail -6 $(@D)/synth_stat.txt

# floorplan: outline, macros, pins, taps and scan flops
$(BLOCK_BUILD)/floorplan/inputs.sha: FORCE | $(BLOCK_BUILD)/synth/$(DESIGN).v
	$(call fingerprint,$| $(LIBRARY) $(BLOCK_DIR)/floorplan.tcl flow/lib/scan_replace.tcl tests/cases/release_pins.txt)
$(BLOCK_BUILD)/floorplan/$(DESIGN).odb: $(BLOCK_BUILD)/floorplan/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log | { grep -E "FAIL|ERROR|utilization|core " || true; }

# power grid
$(BLOCK_BUILD)/pdn/inputs.sha: FORCE | $(BLOCK_BUILD)/floorplan/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) $(BLOCK_DIR)/pdn.tcl)
$(BLOCK_BUILD)/pdn/$(DESIGN).odb: $(BLOCK_BUILD)/pdn/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/pdn.tcl 2>&1 | tee $(@D)/pdn.log | { grep -E "FAIL|ERROR|PSM-0040|supply pins" || true; }

# placement: global, repair, detailed
$(BLOCK_BUILD)/place/inputs.sha: FORCE | $(BLOCK_BUILD)/pdn/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) $(BLOCK_DIR)/place.tcl constraints/func.sdc)
$(BLOCK_BUILD)/place/$(DESIGN).odb: $(BLOCK_BUILD)/place/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/place.tcl 2>&1 | tee $(@D)/place.log | { grep -E "FAIL|ERROR|utilization|macros legal|PSM-0040|^spare" || true; }
$(BLOCK_BUILD)/global/$(DESIGN).odb: $(BLOCK_BUILD)/place/$(DESIGN).odb

# scan chains, stitched by location on the placed design
$(BLOCK_BUILD)/scan/inputs.sha: FORCE | $(BLOCK_BUILD)/place/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) $(BLOCK_DIR)/scan.tcl flow/lib/scan_stitch.tcl constraints/func.sdc)
$(BLOCK_BUILD)/scan/$(DESIGN).odb: $(BLOCK_BUILD)/scan/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/scan.tcl 2>&1 | tee $(@D)/scan.log | { grep -E "FAIL|ERROR|^chain|^scan|^idle|utilization" || true; }

# a shift through every chain, then through copies with a chain cut and a flop bypassed, which must fail
check-scan: $(BLOCK_BUILD)/scan/$(DESIGN).odb
	scripts/scan_shift.sh $< | tee $(BLOCK_BUILD)/scan/check_scan.log
	scripts/scan_shift.sh $< tests/cases/scan_cut.tcl > $(BLOCK_BUILD)/scan/check_scan_cut.log 2>&1 \
		&& { echo "the scan shift check passed a cut chain"; exit 1; } || true
	grep -E "^chain 3|^SCAN" $(BLOCK_BUILD)/scan/check_scan_cut.log
	grep -q "^chain 3: scan_out\[3\] differs" $(BLOCK_BUILD)/scan/check_scan_cut.log
	scripts/scan_shift.sh $< tests/cases/scan_bypass.tcl > $(BLOCK_BUILD)/scan/check_scan_bypass.log 2>&1 \
		&& { echo "the scan shift check passed a bypassed flop"; exit 1; } || true
	grep -E "^chain 5|^SCAN" $(BLOCK_BUILD)/scan/check_scan_bypass.log
	grep -q "^chain 5: scan_out\[5\] differs" $(BLOCK_BUILD)/scan/check_scan_bypass.log

# clock trees built by query on the stitched database, then timing repair at the slow and fast corners
cts: $(BLOCK_BUILD)/cts/$(DESIGN).odb
$(BLOCK_BUILD)/cts/inputs.sha: FORCE | $(BLOCK_BUILD)/scan/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) flow/lib/clock_query.tcl flow/lib/routing.tcl $(BLOCK_DIR)/cts.tcl $(BLOCK_DIR)/shift_hold.tcl \
		constraints/func.sdc constraints/shift.sdc)
$(BLOCK_BUILD)/cts/$(DESIGN).odb: $(BLOCK_BUILD)/cts/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/cts.tcl 2>&1 | tee $(@D)/cts.log | { grep -E "FAIL|ERROR|sinks|leaf:|tree:|gates:|^latest|^balance|^adc|^crossings|^SRAM|clk[01]:|after|utilization" || true; }
	$(OPENROAD) $(BLOCK_DIR)/shift_hold.tcl 2>&1 | tee $(@D)/shift_hold.log | { grep -E "FAIL|ERROR|^shift|utilization" || true; }

# global route with no overflow, antenna repair, detailed route and fill
route: $(BLOCK_BUILD)/route/$(DESIGN).odb
$(BLOCK_BUILD)/route/inputs.sha: FORCE | $(BLOCK_BUILD)/cts/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) flow/lib/routing.tcl $(BLOCK_DIR)/route.tcl constraints/func.sdc constraints/func_scan_held.sdc)
$(BLOCK_BUILD)/route/$(DESIGN).odb: $(BLOCK_BUILD)/route/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/route.tcl 2>&1 | tee $(@D)/route.log | { grep -E "FAIL|ERROR|GRT-0096|ANT-|slack|detailed route|antenna repair|utilization" || true; }

# the routed database's slew, capacitance and timing misses mended on its own extracted parasitics, each corner
# extracted in a session of its own, then the repair and the detailed route; after a route that stops on a pin
# without access point, the next attempts, each in a new session, route the nets of the stopped pins again, and
# the last one every signal net; the routed result is extracted again, and nets that its new wires left over the
# slew limit are buffered and routed once more (the touch-up)
ECO_ROUTE_ATTEMPTS := 6
ECO_BLOCKED_ATTEMPTS := 4
eco: $(BLOCK_BUILD)/eco/$(DESIGN).odb
$(BLOCK_BUILD)/eco/inputs.sha: FORCE | $(BLOCK_BUILD)/route/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) flow/lib/routing.tcl flow/lib/clock_query.tcl flow/lib/port_query.tcl $(BLOCK_DIR)/eco.tcl \
		$(BLOCK_DIR)/eco_repair.tcl constraints/func.sdc constraints/func_scan_held.sdc constraints/shift.sdc)
$(BLOCK_BUILD)/eco/$(DESIGN).odb: $(BLOCK_BUILD)/eco/inputs.sha
	for rc in max min; do \
		ECO_STEP=extract ECO_RC=$$rc $(OPENROAD) $(BLOCK_DIR)/eco.tcl > $(@D)/extract_$$rc.log 2>&1 || { tail -5 $(@D)/extract_$$rc.log; exit 1; }; \
	done
	ECO_STEP=shift $(OPENROAD) $(BLOCK_DIR)/eco.tcl 2>&1 | tee $(@D)/shift.log | { grep -E "FAIL|ERROR|^eco|utilization" || true; }
	ECO_STEP=repair $(OPENROAD) $(BLOCK_DIR)/eco.tcl 2>&1 | tee $(@D)/eco.log | { grep -E "FAIL|ERROR|^routed|^eco|utilization" || true; }
	@route() { \
		for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
			status=0; \
			ECO_STEP=route $(OPENROAD) $(BLOCK_DIR)/eco.tcl > $(@D)/$${1}route_$$attempt.log 2>&1 || status=$$?; \
			grep -E "FAIL|^eco route|^detailed route|utilization" $(@D)/$${1}route_$$attempt.log || true; \
			if [ $$status -eq 0 ]; then return 0; fi; \
			if [ $$status -ne 3 ]; then tail -5 $(@D)/$${1}route_$$attempt.log; return 1; fi; \
			scope=blocked; [ $$attempt -le $(ECO_BLOCKED_ATTEMPTS) ] || scope=all; \
			ECO_STEP=clear ECO_CLEAR=$$scope $(OPENROAD) $(BLOCK_DIR)/eco.tcl > $(@D)/$${1}clear_$$attempt.log 2>&1 \
				|| { tail -5 $(@D)/$${1}clear_$$attempt.log; return 1; }; \
			grep "^eco clear" $(@D)/$${1}clear_$$attempt.log; \
		done; \
		echo "FAIL: the ECO route stopped on a pin without access point in every one of $(ECO_ROUTE_ATTEMPTS) attempts"; return 1; \
	}; \
	route "" || exit 1; \
	for rc in max min; do \
		ECO_STEP=touchup_extract ECO_RC=$$rc $(OPENROAD) $(BLOCK_DIR)/eco.tcl > $(@D)/touchup_extract_$$rc.log 2>&1 \
			|| { tail -5 $(@D)/touchup_extract_$$rc.log; exit 1; }; \
	done; \
	ECO_STEP=touchup $(OPENROAD) $(BLOCK_DIR)/eco.tcl > $(@D)/touchup.log 2>&1 || { tail -5 $(@D)/touchup.log; exit 1; }; \
	grep -E "^routed|^eco" $(@D)/touchup.log; \
	if [ "$$(cat $(@D)/changed.txt)" -gt 0 ]; then route touchup_ || exit 1; fi

# engineering change 2 on the ECO stage's database: the change's gates placed and joined, the detailed route, which
# after a stop on a pin without access point clears that pin's net and runs again in a new session, each corner
# extracted in a session of its own, then timing and slew checked at both corners
change: $(CHANGE_BUILD)/$(DESIGN).odb
$(CHANGE_BUILD)/inputs.sha: FORCE | $(BLOCK_BUILD)/eco/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) flow/lib/routing.tcl $(BLOCK_DIR)/change.tcl constraints/func.sdc constraints/func_scan_held.sdc)
$(CHANGE_BUILD)/$(DESIGN).odb: $(CHANGE_BUILD)/inputs.sha
	rm -f $@
	ECO_STEP=change_patch $(OPENROAD) $(BLOCK_DIR)/change.tcl 2>&1 | tee $(@D)/patch.log | { grep -E "FAIL|ERROR|^change" || true; }
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
		status=0; \
		ECO_STEP=change_route $(OPENROAD) $(BLOCK_DIR)/change.tcl > $(@D)/route_$$attempt.log 2>&1 || status=$$?; \
		grep -E "FAIL|^change|^detailed route|utilization" $(@D)/route_$$attempt.log || true; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ] || [ $$attempt -eq $(ECO_ROUTE_ATTEMPTS) ]; then tail -5 $(@D)/route_$$attempt.log; exit 1; fi; \
		ECO_STEP=change_clear $(OPENROAD) $(BLOCK_DIR)/change.tcl > $(@D)/clear_$$attempt.log 2>&1 || { tail -5 $(@D)/clear_$$attempt.log; exit 1; }; \
		grep "^change clear" $(@D)/clear_$$attempt.log; \
	done
	for rc in max min; do \
		ECO_STEP=change_extract ECO_RC=$$rc $(OPENROAD) $(BLOCK_DIR)/change.tcl > $(@D)/extract_$$rc.log 2>&1 || { tail -5 $(@D)/extract_$$rc.log; exit 1; }; \
	done
	ECO_STEP=change_check $(OPENROAD) $(BLOCK_DIR)/change.tcl 2>&1 | tee $(@D)/check.log | { grep -E "FAIL|ERROR|^change" || true; }
	test -f $@

# clock targets at every corner on the final database, one session a corner and mode, then a copy with the
# weakest buffer on a dac lane, which must fail on that lane
# $(1) the build folder of the block; one shell command, as the four-state check
define clock_report_check
BUILD_DIR=$(1) tclsh scripts/clock_report.tcl | tee $(1)/final/clock_report.log && \
	{ if BUILD_DIR=$(1) CLOCK_REPORT_EDIT=tests/cases/clock_lane_fault.tcl tclsh scripts/clock_report.tcl \
		> $(1)/final/clock_report_fault.log 2>&1; then echo "the clock report passed a dac lane on another leaf"; false; fi; } && \
	grep -E "^FAIL|dac_clock_to_lane" $(1)/final/clock_report_fault.log && \
	grep -q "dac_clock_to_lane_ns is" $(1)/final/clock_report_fault.log
endef
CLOCK_BUILD ?= $(BLOCK_BUILD)
clock-report: $(CLOCK_BUILD)/final/$(DESIGN).odb $(KIT_DIR)/kit.sha flow/lib/clock_query.tcl flow/lib/port_query.tcl
	$(call clock_report_check,$(CLOCK_BUILD))

# converter-port timing by edge at every corner on the routed database, one session a corner, written to
# doc/converter_ports.rst, then a copy with a dac lane port disconnected, which must fail; the database is checked
# rather than made, so that the report can read a copy of a build, and PORT_SPEF_DIR can name the SPEF files of
# a sign-off run in place of a fresh extraction
DATABASE_COMMIT ?= $(shell git log -1 --format=%h)
PORT_ODB ?= $(BLOCK_BUILD)/final/$(DESIGN).odb
PORT_SPEF_DIR ?=
PORT_WORK ?= $(BLOCK_BUILD)/ports
PORT_DOC ?= doc/converter_ports.rst
PORT_REPORT := PORT_REPORT_ODB=$(PORT_ODB) PORT_REPORT_SPEF_DIR=$(PORT_SPEF_DIR) PORT_REPORT_DIR=$(PORT_WORK) \
	PORT_REPORT_COMMIT=$(DATABASE_COMMIT) tclsh scripts/port_report.tcl
port-report: scripts/port_report.tcl flow/lib/port_query.tcl flow/lib/clock_query.tcl tests/cases/port_lane_open.tcl
	@test -f $(PORT_ODB) || { echo "FAIL: no routed database at $(PORT_ODB)"; exit 1; }
	@mkdir -p $(PORT_WORK)
	PORT_REPORT_DOC=$(PORT_DOC) $(PORT_REPORT) | tee $(PORT_WORK)/port_report.log | grep -E "^(PASS|FAIL|    )|: parasitics"
	PORT_REPORT_DOC=$(PORT_WORK)/port_lane_open.rst PORT_REPORT_EDIT=tests/cases/port_lane_open.tcl $(PORT_REPORT) \
		> $(PORT_WORK)/port_lane_open.log 2>&1 && { echo "the port report passed a disconnected dac lane"; exit 1; } || true
	grep -E "^    \S+: the session failed" $(PORT_WORK)/port_lane_open.log
	grep -q "dac_data\[5\] has 0 core_clk arrivals" $(PORT_WORK)/port_lane_open.log

# final database, def and netlist, with every supply pin checked
final: $(BLOCK_BUILD)/final/$(DESIGN).odb
gds: $(BLOCK_BUILD)/final/$(DESIGN).gds
$(BLOCK_BUILD)/final/inputs.sha: FORCE | $(CHANGE_BUILD)/$(DESIGN).odb
	$(call fingerprint,$| $(LIBRARY) $(BLOCK_DIR)/final.tcl)
$(BLOCK_BUILD)/final/$(DESIGN).odb: $(BLOCK_BUILD)/final/inputs.sha
	$(OPENROAD) $(BLOCK_DIR)/final.tcl 2>&1 | tee $(@D)/final.log | { grep -E "FAIL|ERROR|filler cells|spare cells|supply pins|pins, such as|PSM-0040" || true; }
# written by the final stage; the empty recipe makes make read their new dates, so that the GDS follows them
$(BLOCK_BUILD)/final/$(DESIGN).def $(BLOCK_BUILD)/final/$(DESIGN).v: $(BLOCK_BUILD)/final/$(DESIGN).odb
	@true
$(BLOCK_BUILD)/final/$(DESIGN).gds: $(BLOCK_BUILD)/final/$(DESIGN).def flow/lib/stream_gds.py $(SESSION) $(KIT_DIR)/kit.sha
	$(PYTHON) flow/lib/stream_gds.py $(DESIGN) $< $@ 2>&1 | tee $(@D)/gds.log | { grep "^GDS" || true; }

# hand-off views: abstract, netlist, sdc by mode and for the liberty models, and liberty and spef by corner, one
# corner a session. The timing sessions run on one thread, so that the views of one database do not follow
# NUM_THREADS; one thread takes 80 s a corner and gave the same bytes as eight
VIEW_DIR := $(BLOCK_BUILD)/views
VIEW_OPENROAD := NUM_THREADS=1 $(SESSION) $(NO_ASLR) openroad -threads 1 -no_init -exit
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc \
	$(VIEW_DIR)/$(DESIGN)_model.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef)
$(VIEW_DIR)/$(DESIGN).lef: $(BLOCK_BUILD)/final/$(DESIGN).odb $(BLOCK_DIR)/views.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(OPENROAD) $(BLOCK_DIR)/views.tcl > $(@D)/abstract.log 2>&1 || { tail -5 $(@D)/abstract.log; exit 1; }
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(BLOCK_BUILD)/final/$(DESIGN).odb $(BLOCK_DIR)/views.tcl constraints/func.sdc \
	constraints/func_scan_held.sdc $(KIT_DIR)/kit.sha flow/lib/liberty_order.tcl flow/lib/clock_query.tcl
	@mkdir -p $(@D)
	VIEW=$* $(VIEW_OPENROAD) $(BLOCK_DIR)/views.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	grep "unannotated" $(@D)/$*.log
$(VIEW_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/func_scan_held.sdc $(BLOCK_BUILD)/final/$(DESIGN).odb $(VIEW_DIR)/$(DESIGN)_ss_100C_1v60.spef $(BLOCK_DIR)/views.tcl
	VIEW=$* $(VIEW_OPENROAD) $(BLOCK_DIR)/views.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
$(VIEW_DIR)/$(DESIGN)_model.sdc: constraints/model.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).v: $(BLOCK_BUILD)/final/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# the abstract and the liberty models as committed under views/, which sign-off's rebuilt check holds to the ones
# just built
handoff-views: $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p views
	cp $^ views/

# the ss and ff liberty models read back in opensta as a black box with the model sdc, each port group's worst slack
# and the dac_clk latency against the final database at the same corner, then a model with a slower dac lane and
# one with a later dac_clk, which must fail; the views are checked rather than made, as for the port report
READBACK_BUILD ?= $(BLOCK_BUILD)
READBACK_VIEW_DIR ?= $(READBACK_BUILD)/views
READBACK_WORK ?= $(READBACK_BUILD)/readback
READBACK_DOC ?= doc/liberty_readback.rst
READBACK := BUILD_DIR=$(READBACK_BUILD) READBACK_VIEWS=$(READBACK_VIEW_DIR) READBACK_DIR=$(READBACK_WORK) \
	READBACK_COMMIT=$(DATABASE_COMMIT) tclsh scripts/liberty_readback.tcl
liberty-readback: scripts/liberty_readback.tcl flow/lib/port_query.tcl tests/cases/liberty_slow_lane.tcl \
	tests/cases/liberty_late_dac_clock.tcl
	@for file in $(READBACK_BUILD)/final/$(DESIGN).odb $(READBACK_VIEW_DIR)/$(DESIGN)_model.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(READBACK_VIEW_DIR)/$(DESIGN)_$(corner).lib $(READBACK_VIEW_DIR)/$(DESIGN)_$(corner).spef); do \
		test -f $$file || { echo "FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(READBACK_WORK)
	READBACK_DOC=$(READBACK_DOC) $(READBACK) | tee $(READBACK_WORK)/readback.log | grep -E "^(PASS|FAIL|    )"
	READBACK_EDIT=tests/cases/liberty_slow_lane.tcl $(READBACK) > $(READBACK_WORK)/readback_slow_lane.log 2>&1 \
		&& { echo "the liberty readback passed a slower dac lane"; exit 1; } || true
	grep -E "^    \S+: dac setup differs" $(READBACK_WORK)/readback_slow_lane.log
	READBACK_EDIT=tests/cases/liberty_late_dac_clock.tcl $(READBACK) > $(READBACK_WORK)/readback_late_dac_clock.log 2>&1 \
		&& { echo "the liberty readback passed a later dac_clk"; exit 1; } || true
	grep -E "^    \S+: dac_clk rise differs" $(READBACK_WORK)/readback_late_dac_clock.log

# power of a sign-off run by SRAM port, unit and kind, and the budget of revision B, as rst tables from the run's
# power table and activity and the netlist of its database; then the power table cut short, which must fail
POWER_RUN ?= $(BUILD)/signoff/full
POWER_NETLIST ?= $(BLOCK_BUILD)/final/$(DESIGN).v
POWER_WORK ?= $(BUILD)/power
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST)
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_WORK)
	$(POWER_BREAKDOWN) --instances $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/power_breakdown.rst
	head -n -1000 $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/instances_cut.tsv
	$(POWER_BREAKDOWN) --instances $(POWER_WORK)/instances_cut.tsv > $(POWER_WORK)/cut.log 2>&1 \
		&& { echo "the power breakdown passed a power table cut short"; exit 1; } || true
	grep "missing from the power table" $(POWER_WORK)/cut.log

# four-state simulation of a netlist: no control output unknown after reset, and a copy with an open reset must fail
# $(1) the netlist, $(2) the work folder; one shell command, so that sign-off can run it on a netlist already built
# without a make of its own, whose stage fingerprints two side-by-side sign-offs would both rewrite
define four_state_check
mkdir -p $(2) && python3 tests/cases/four_state_open_reset.py $(1) $(2)/open_reset.v && \
	{ if scripts/four_state_sim.sh $(2)/open_reset.v $(2)/open_reset > $(2)/open_reset.log 2>&1; then \
		echo "the four-state simulation passed an open reset"; false; fi; } && \
	grep "^status_valid: unknown" $(2)/open_reset.log && \
	scripts/four_state_sim.sh $(1) $(2)/netlist
endef
FOUR_STATE_NETLIST ?= $(BLOCK_BUILD)/final/$(DESIGN).v
FOUR_STATE_DIR ?= $(BUILD)/four_state
four-state: $(FOUR_STATE_NETLIST)
	$(call four_state_check,$<,$(FOUR_STATE_DIR))

# timing at the slow corner in each mode, and a picture
$(BLOCK_BUILD)/place/reports/%_summary.txt: $(BLOCK_BUILD)/place/$(DESIGN).odb constraints/%.sdc flow/lib/report_timing.tcl
	@mkdir -p $(@D)
	STAGE=place MODE=$* $(OPENROAD) flow/lib/report_timing.tcl 2>&1 | tee $(@D)/$*.log | { grep -E "FAIL|ERROR|_ns " || true; }
$(BLOCK_BUILD)/place/reports/place.png: $(BLOCK_BUILD)/place/$(DESIGN).odb flow/lib/image.tcl
	@mkdir -p $(@D)
	STAGE=place $(GUI) flow/lib/image.tcl > $(@D)/image.log 2>&1 && test -s $@ || { tail -5 $(@D)/image.log; exit 1; }

# the bench on the rtl; the runs listed as misses in tb/pending stay in and are reported open
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out $(BUILD)/signoff/bench

# mutants need every run to pass, so they are judged on the runs that are not listed as misses
$(BUILD)/mutants/design.json: design.json tb/pending scripts/passing_runs.py
	@mkdir -p $(@D)
	python3 scripts/passing_runs.py design.json tb/pending $(DESIGN)-all > $@
mutants: $(BUILD)/mutants/design.json
	signoff run $(CONFIG) -D runs=passing -D design=$< --only lock,design,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/mutants

# line and branch coverage of the rtl, on the same runs as the mutants
coverage: $(BUILD)/mutants/design.json
	signoff run $(CONFIG) -D runs=passing -D design=$< --only lock,design,coverage -j $(NUM_THREADS) --out $(BUILD)/signoff/coverage

# every unit test, one folder after another; a folder's run.sh runs at most two simulations at a time
unit:
	@status=0; \
	for script in tests/unit/*/run.sh; do \
		echo "== $$script"; \
		sh $$script || { echo "FAIL: $$script"; status=1; }; \
	done; \
	exit $$status

# sign-off before routing, on the placed database
early: $(BLOCK_BUILD)/scan/$(DESIGN).odb kit
	signoff run $(CONFIG) --early $< -j $(NUM_THREADS) --out $(BUILD)/signoff/early

# floorplan targets on the placed database, then on a damaged copy and on one with a pin moved off release 1.1's
# place, which must fail
check-floorplan: $(BLOCK_BUILD)/scan/$(DESIGN).odb tests/cases/release_pins.txt
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BLOCK_BUILD)/scan/check_floorplan.log | grep -E "^(PASS|FAIL|SKIP|floorplan)|^    "
	CHECK_ODB=$< CHECK_EDIT=tests/cases/floorplan_faults.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BLOCK_BUILD)/scan/check_faults.log 2>&1 && { echo "the floorplan check passed a damaged floorplan"; exit 1; } || true
	grep -E "^(FAIL|    )" $(BLOCK_BUILD)/scan/check_faults.log
	grep -q "FAIL macros" $(BLOCK_BUILD)/scan/check_faults.log
	grep -q "FAIL keepouts" $(BLOCK_BUILD)/scan/check_faults.log
	grep -q "FAIL utilization" $(BLOCK_BUILD)/scan/check_faults.log
	grep -q "FAIL spare_cells" $(BLOCK_BUILD)/scan/check_faults.log
	CHECK_ODB=$< CHECK_EDIT=tests/cases/release_pin_moved.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BLOCK_BUILD)/scan/check_pin_moved.log 2>&1 && { echo "the floorplan check passed a moved pin"; exit 1; } || true
	grep -E "^(FAIL|    )" $(BLOCK_BUILD)/scan/check_pin_moved.log
	grep -q "FAIL release_pins" $(BLOCK_BUILD)/scan/check_pin_moved.log

# the cells kept clear of their neighbours against every abutting pair of the kit's cells that breaks npc.2, then
# the tie cell alone, which must fail on the pair that run 4 showed
npc-pairs: scripts/npc_pairs.py $(BLOCK_DIR)/setup.tcl
	@mkdir -p $(BUILD)
	$(PYTHON_EXE) scripts/npc_pairs.py $(BLOCK_DIR)/setup.tcl
	$(PYTHON_EXE) scripts/npc_pairs.py $(BLOCK_DIR)/setup.tcl sky130_fd_sc_hd__conb_1 > $(BUILD)/npc_pairs_fault.log 2>&1 \
		&& { echo "the npc check passed the tie cell alone"; exit 1; } || true
	grep "^FAIL" $(BUILD)/npc_pairs_fault.log
	grep -q "sky130_fd_sc_hd__a21boi_0 (N) beside sky130_fd_sc_hd__and2_0 (N)" $(BUILD)/npc_pairs_fault.log

# sign-off of the routed design: every check of the sign-off command, then the project's own scripts on the final
# database and netlist (scan shift, four-state simulation, clock report, converter-port report on sign-off's own
# extraction, liberty read-back, utilization); every step runs, and any failure fails the whole
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_ARGS ?=
$(BLOCK_BUILD)/final/$(DESIGN).chains: $(BLOCK_BUILD)/scan/$(DESIGN).odb $(BLOCK_BUILD)/final/$(DESIGN).odb
	cp $(BLOCK_BUILD)/scan/$(DESIGN).chains $@
$(BLOCK_BUILD)/final/reports/final.png: $(BLOCK_BUILD)/final/$(DESIGN).odb flow/lib/image.tcl
	@mkdir -p $(@D)
	STAGE=final $(GUI) flow/lib/image.tcl > $(@D)/image.log 2>&1 && test -s $@ || { tail -5 $(@D)/image.log; exit 1; }
# the project's checks of one build: $(1) the block's build folder, $(2) the sign-off configuration, $(3) its output,
# $(4) the folder of the converter-port and read-back reports
define project_checks
	signoff run $(2) -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out $(3) || status=1; \
	scripts/scan_shift.sh $(1)/final/$(DESIGN).odb | tee $(1)/final/check_scan.log || status=1; \
	{ $(call four_state_check,$(1)/final/$(DESIGN).v,$(1)/four_state); } || status=1; \
	{ $(call clock_report_check,$(1)); } || status=1; \
	$(MAKE) port-report PORT_ODB=$(1)/final/$(DESIGN).odb PORT_SPEF_DIR=$(3)/parasitics PORT_WORK=$(1)/ports \
		PORT_DOC=$(4)/converter_ports.rst || status=1; \
	$(MAKE) liberty-readback READBACK_BUILD=$(1) READBACK_DOC=$(4)/liberty_readback.rst || status=1; \
	CHECK_ODB=$(1)/final/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(1)/final/check_floorplan.log | grep -E "^(PASS|FAIL|SKIP|floorplan)|^    " || status=1; \
	CHECK_ODB=$(1)/final/$(DESIGN).odb CHECK_EDIT=tests/cases/sram_output_fault.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(1)/final/check_sram_fault.log 2>&1 && { echo "the floorplan check passed a far SRAM output register"; status=1; }; \
	grep -q "FAIL sram_outputs" $(1)/final/check_sram_fault.log || status=1; \
	CHECK_ODB=$(1)/final/$(DESIGN).odb CHECK_EDIT=tests/cases/release_pin_moved.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(1)/final/check_pin_moved.log 2>&1 && { echo "the floorplan check passed a moved pin"; status=1; }; \
	grep -q "FAIL release_pins" $(1)/final/check_pin_moved.log || status=1
endef

signoff: kit
	$(MAKE) gds views $(BLOCK_BUILD)/final/$(DESIGN).chains $(BLOCK_BUILD)/final/reports/final.png $(CHANGE_BUILD)/synth/$(DESIGN).v
	@status=0; \
	$(MAKE) npc-pairs || status=1; \
	$(call project_checks,$(BLOCK_BUILD),$(CONFIG),$(SIGNOFF_OUT),doc); \
	exit $$status

# every step runs, and any failure fails the whole. The bench, mutants and coverage run one after another beside the
# flow, and the unit tests, which run two simulations at a time, beside both, each with its log printed at the end;
# the checks on the stitched database then run side by side in one make, so that each fingerprint is rewritten by one
# process only
CI_CHECKS := early check-floorplan four-state $(PLACE_TIMING)
ci: kit
	@status=0; \
	mkdir -p $(BUILD)/ci; \
	for step in bench mutants coverage; do \
		$(MAKE) $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status; \
	done & \
	{ $(MAKE) unit > $(BUILD)/ci/unit.log 2>&1; echo $$? > $(BUILD)/ci/unit.status; } & \
	$(MAKE) scan || status=1; \
	$(MAKE) -k -j 4 -Otarget FOUR_STATE_NETLIST=$(CHANGE_BUILD)/synth/$(DESIGN).v $(CI_CHECKS) || status=1; \
	wait; \
	for step in bench mutants coverage unit; do \
		cat $(BUILD)/ci/$$step.log; \
		test "$$(cat $(BUILD)/ci/$$step.status 2>/dev/null)" = 0 || { echo "FAIL: make $$step"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BLOCK_BUILD) $(KIT_DIR)

FORCE:
