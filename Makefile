DESIGN := kholm_demod
BUILD := build/$(DESIGN)
# Results repeat exactly only at a fixed thread count, so the release build keeps this one.
FLOW_THREADS := 8
PYTHON_EXE ?= python3
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/common.tcl flow/rc.tcl
FLOW_SDC := constraints/$(DESIGN)_flow.sdc constraints/$(DESIGN)_environment.sdc
SIGNOFF_SDC := $(wildcard constraints/$(DESIGN)_func_a.sdc constraints/$(DESIGN)_func_b.sdc constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_environment.sdc)
MACROS_SCRIPT := $(firstword $(wildcard flow/macros.tcl flow/macros.py) flow/macros.tcl)

OPENROAD := openroad -no_init -exit
openroad_run = $(if $(filter %.py,$(1)),$(OPENROAD) -python $(1),$(OPENROAD) $(1))

# CONTENT STAMPS
# A stage reruns when the sha256 over its scripts, inputs and previous database differs from the one in
# its stamp file, so new file dates alone (a fresh checkout, a touched file) never rerun anything.
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -e $(BUILD)/$(3) ] && [ "$$hash" = "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): unchanged"; \
	else \
	  rm -f $(BUILD)/stamps/$(1); \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): done in $$seconds s"; \
	  echo "$(1) $$seconds" >> $(BUILD)/reports/runtimes.txt; \
	  echo $$hash > $(BUILD)/stamps/$(1); \
	fi
endef

# ECO STAGES IN USE
# flow/eco_stages.txt names the ECO stages after `eco` that run. A stage not named there passes its input
# database through unchanged, so the chain and its file names stay as they are. Each of these stages
# takes the file as an input, so a change to it runs them again. The scripts of the stages that this
# layout does not run lie in flow/unused/ and are inputs of their stage only while the file names it
# (eco_inputs), so they are no part of the build.
ifeq ($(wildcard flow/eco_stages.txt),)
$(error flow/eco_stages.txt is missing: it names the ECO stages that run)
endif
ECO_STAGES := $(shell cat flow/eco_stages.txt | sed 's/\#.*//')
eco_step = $(if $(filter $(1),$(ECO_STAGES)),$(2),echo "$(1) is not in flow/eco_stages.txt: $(4) is its input $(3)" && cp $(BUILD)/$(3) $(BUILD)/$(4))
eco_inputs = $(if $(filter $(1),$(ECO_STAGES)),$(2))

.PHONY: all synth floorplan macros pins scan pdn place cts grt route eco eco_nets eco_fix eco_clock eco_paths eco_setup eco_setup2 eco_last eco_skew eco_clock_slew final gds views skew ci-flow signoff clean

all: gds views skew

# SYNTHESIS
synth:
	$(call stage,synth,design.json $(RTL_FILES) flow/synth.tcl,synth.v,FLOW_RTL="$(RTL_FILES)" yosys -c flow/synth.tcl)

# FLOORPLAN
floorplan: synth
	$(call stage,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_SDC) $(BUILD)/synth.v,1_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

macros: floorplan
	$(call stage,macros,$(FLOW_COMMON) $(MACROS_SCRIPT) $(FLOW_SDC) $(BUILD)/1_floorplan.odb,2_macros.odb,$(call openroad_run,$(MACROS_SCRIPT)))

pins: macros
	$(call stage,pins,$(FLOW_COMMON) flow/pins.tcl $(FLOW_SDC) $(BUILD)/2_macros.odb,3_pins.odb,$(OPENROAD) flow/pins.tcl)

scan: pins
	$(call stage,scan,$(FLOW_COMMON) flow/scan_replace.tcl $(FLOW_SDC) $(BUILD)/3_pins.odb,4_scan.odb,$(OPENROAD) flow/scan_replace.tcl)

pdn: scan
	$(call stage,pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_SDC) $(BUILD)/4_scan.odb,5_pdn.odb,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT AND CLOCK TREE
place: pdn
	$(call stage,place,$(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(BUILD)/5_pdn.odb,6_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(FLOW_COMMON) flow/cts.tcl flow/cts_shift.tcl flow/crossings.tcl $(FLOW_SDC) constraints/$(DESIGN)_shift.sdc $(BUILD)/6_place.odb,7_cts.odb,\
	  $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_shift.tcl)

# ROUTING
grt: cts
	$(call stage,grt,$(FLOW_COMMON) flow/grt.tcl $(FLOW_SDC) $(BUILD)/7_cts.odb,8_grt.odb,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,$(FLOW_COMMON) flow/route.tcl $(FLOW_SDC) $(BUILD)/8_grt.odb,9_route.odb,$(OPENROAD) flow/route.tcl)

# The routed database's last setup and hold misses are repaired by an ECO on its extracted parasitics.
eco: route
	$(call stage,eco,$(FLOW_COMMON) flow/legalize.tcl flow/extract.tcl flow/eco.tcl $(FLOW_SDC) $(BUILD)/9_route.odb,9_eco.odb,\
	  $(OPENROAD) flow/extract.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/eco.tcl)

# Nets across a macro row that repair_design cannot buffer get one strong buffer each, then a second ECO.
eco_nets: eco
	$(call stage,eco_nets,flow/eco_stages.txt $(call eco_inputs,eco_nets,$(FLOW_COMMON) flow/legalize.tcl flow/unused/extract_nets.tcl flow/unused/eco_nets.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco.odb,9_eco_nets.odb,\
	  $(call eco_step,eco_nets,$(OPENROAD) flow/unused/extract_nets.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/unused/eco_nets.tcl,9_eco.odb,9_eco_nets.odb))

# The last antenna and hold misses after the long-net ECO's reroute are repaired on its database.
eco_fix: eco_nets
	$(call stage,eco_fix,$(FLOW_COMMON) flow/eco_stages.txt flow/legalize.tcl flow/trunks.tcl flow/extract_fix.tcl flow/eco_fix.tcl flow/route_notch.tcl $(FLOW_SDC) $(BUILD)/9_eco_nets.odb,9_eco_fix.odb,\
	  $(call eco_step,eco_fix,$(OPENROAD) flow/extract_fix.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/eco_fix.tcl,9_eco_nets.odb,9_eco_fix.odb))

# The clk_a and clk_b wires to the clock switch get a repeater halfway on the routed database.
eco_clock: eco_fix
	$(call stage,eco_clock,flow/eco_stages.txt $(call eco_inputs,eco_clock,$(FLOW_COMMON) flow/legalize.tcl flow/unused/eco_clock.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco_fix.odb,9_eco_clock.odb,\
	  $(call eco_step,eco_clock,$(OPENROAD) flow/unused/eco_clock.tcl,9_eco_fix.odb,9_eco_clock.odb))

# Buffer trees on the paths that still miss setup and cross a macro row are built again by band.
eco_paths: eco_clock
	$(call stage,eco_paths,flow/eco_stages.txt $(call eco_inputs,eco_paths,$(FLOW_COMMON) flow/crossings.tcl flow/legalize.tcl flow/unused/extract_paths.tcl flow/unused/eco_paths.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco_clock.odb,9_eco_paths.odb,\
	  $(call eco_step,eco_paths,$(OPENROAD) flow/unused/extract_paths.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/unused/eco_paths.tcl,9_eco_clock.odb,9_eco_paths.odb))

# The gates on the paths that still miss setup are buffered, sized and unbuffered once more on extracted
# parasitics, in two passes, each on the parasitics of its own input.
setup_pass = $(call stage,$(1),flow/eco_stages.txt $(call eco_inputs,$(1),$(FLOW_COMMON) flow/legalize.tcl flow/unused/extract_setup.tcl flow/unused/eco_setup.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/$(2),9_$(1).odb,\
	  $(call eco_step,$(1),export SETUP_STAGE=$(1) SETUP_INPUT=$(2) && $(OPENROAD) flow/unused/extract_setup.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/unused/eco_setup.tcl,$(2),9_$(1).odb))

eco_setup: eco_paths
	$(call setup_pass,eco_setup,9_eco_paths.odb)

eco_setup2: eco_setup
	$(call setup_pass,eco_setup2,9_eco_setup.odb)

# The last register paths that miss setup get gates sized only, each move tried on the timing graph (flow/unused/eco_last.tcl).
eco_last: eco_setup2
	$(call stage,eco_last,flow/eco_stages.txt $(call eco_inputs,eco_last,$(FLOW_COMMON) flow/legalize.tcl flow/unused/extract_setup.tcl flow/unused/eco_last.tcl flow/unused/eco_last_sizing.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco_setup2.odb,9_eco_last.odb,\
	  $(call eco_step,eco_last,export SETUP_STAGE=eco_last SETUP_INPUT=9_eco_setup2.odb && $(OPENROAD) flow/unused/extract_setup.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/unused/eco_last.tcl,9_eco_setup2.odb,9_eco_last.odb))

# Registers that still miss setup, with room on their own paths, take a later clock from a new leaf
# buffer (flow/unused/eco_skew.tcl).
eco_skew: eco_last
	$(call stage,eco_skew,flow/eco_stages.txt $(call eco_inputs,eco_skew,$(FLOW_COMMON) flow/legalize.tcl flow/unused/extract_setup.tcl flow/unused/eco_skew.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco_last.odb,9_eco_skew.odb,\
	  $(call eco_step,eco_skew,export SETUP_STAGE=eco_skew SETUP_INPUT=9_eco_last.odb && $(OPENROAD) flow/unused/extract_setup.tcl && FLOW_CORNERS="slow typ fast" $(OPENROAD) flow/unused/eco_skew.tcl,9_eco_last.odb,9_eco_skew.odb))

# Register and macro clock pins over 135 ps at typical move to the nearest leaf buffer of their clock (flow/eco_clock_slew.tcl).
eco_clock_slew: eco_skew
	$(call stage,eco_clock_slew,flow/eco_stages.txt $(call eco_inputs,eco_clock_slew,$(FLOW_COMMON) flow/trunks.tcl flow/extract_clock_slew.tcl flow/eco_clock_slew.tcl flow/route_notch.tcl $(FLOW_SDC)) $(BUILD)/9_eco_skew.odb,9_eco_clock_slew.odb,\
	  $(call eco_step,eco_clock_slew,$(OPENROAD) flow/extract_clock_slew.tcl && FLOW_CORNERS=typ $(OPENROAD) flow/eco_clock_slew.tcl,9_eco_skew.odb,9_eco_clock_slew.odb))

final: eco_clock_slew
	$(call stage,final,$(FLOW_COMMON) flow/finish.tcl $(FLOW_SDC) $(BUILD)/9_eco_clock_slew.odb,final.odb,$(OPENROAD) flow/finish.tcl)

gds: final
	$(call stage,gds,flow/gds.py $(BUILD)/final.def,final.gds,$(PYTHON_EXE) flow/gds.py)

# HAND-OFF VIEWS
views: final gds
	$(call stage,views,$(FLOW_COMMON) flow/views.tcl $(SIGNOFF_SDC) $(BUILD)/final.odb $(BUILD)/final.gds,views/$(DESIGN).lef,\
	  for mode in func_a func_b shift; do for corner in slow typ fast; do \
	    FLOW_MODE=$$mode FLOW_CORNERS=$$corner $(OPENROAD) flow/views.tcl || exit 1; done; done)

skew: final
	$(call stage,skew,$(FLOW_COMMON) flow/skew_table.tcl $(SIGNOFF_SDC) $(BUILD)/final.odb,reports/skew.txt,\
	  for mode in func_a func_b shift; do FLOW_MODE=$$mode $(OPENROAD) flow/skew_table.tcl || exit 1; done \
	  && cat $(BUILD)/reports/skew_func_a.txt $(BUILD)/reports/skew_func_b.txt $(BUILD)/reports/skew_shift.txt > $(BUILD)/reports/skew.txt)

# CHECKS
ci-flow: place
	@if grep -H '^FAIL' $(BUILD)/reports/place_checks.txt; then exit 1; fi
	@cat $(BUILD)/reports/place_checks.txt

# Sign-off: the whole flow, the own checks, then the sign-off command, whose figures go to runs/signoff.csv.
# SIGNOFF_OUT gives the run a folder of its own, so that two builds can be judged side by side.
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT ?=
signoff: all check-scan check-reset-x check-mutant-proofs check-loop-latency check-macro-inputs check-switch check-switch-timed check-floorplan check-views
	cat $(BUILD)/reports/skew.txt
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) --record

clean:
	rm -rf $(BUILD)

# OWN CHECKS
.PHONY: check-scan check-reset-x check-mutant-proofs check-loop-latency check-macro-inputs check-switch check-switch-timed check-floorplan check-views ci
check-scan: place
	$(PYTHON_EXE) scripts/scan_shift_sim.py --odb $(BUILD)/6_place.odb --build $(BUILD)/checks/scan

check-reset-x:
	$(PYTHON_EXE) scripts/reset_x_check.py

check-mutant-proofs:
	$(PYTHON_EXE) scripts/mutant_proofs.py

check-loop-latency:
	$(PYTHON_EXE) scripts/carrier_loop_latency.py

check-macro-inputs:
	$(PYTHON_EXE) scripts/macro_inputs_check.py

check-switch:
	$(PYTHON_EXE) scripts/clock_switch_sim.py

check-switch-timed: final
	$(PYTHON_EXE) scripts/clock_switch_timed_sim.py $(BUILD)

check-views: views
	$(PYTHON_EXE) scripts/read_views.py $(BUILD)

check-floorplan: place
	openroad -no_init -exit -python scripts/check_floorplan.py

# The test command named in the README: sign-off's function checks, the own checks with their failing
# cases, and the flow through global placement with its early sign-off. tests/run_ci.sh runs the RTL
# checks beside the flow, then the checks on the placed database beside the scan shift.
ci:
	bash tests/run_ci.sh
