include tools/tools.mk
-include tools/sim.mk

SHELL := bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDEXPANSION:

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# cores for a whole sign-off run, fixed so that runs repeat
SIGNOFF_JOBS ?= 6
# a level other than the base names its pictures and feed points with this suffix
LEVEL_SUFFIX ?=
FLOW_DIR := build/flow
FUNC_SDC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_THREADS := $(TOOL_THREADS)
# a level that keeps the pin order of this table places its pins from it
PIN_ORDER ?=
export FLOW_PIN_ORDER := $(PIN_ORDER)

.PHONY: help
help:
	@echo "make synth       synthesis"
	@echo "make floorplan   die, macros, pins, scan flops and power grid"
	@echo "make place       placement, scan chains, spares, timing and picture"
	@echo "make picture     the placed picture as doc/layout_placed.png"
	@echo "make route       clock tree, routing, ECO, fill, final database and GDS"
	@echo "make route-picture  the routed picture as doc/layout_routed.png"
	@echo "make clock-report   skew and insertion delay at the port registers"
	@echo "make scan-sim    scan shift through every chain of the final netlist"
	@echo "make survivor-sim  the mutation check's survivors simulated against the RTL at every output"
	@echo "make bench       testbench in the simulator"
	@echo "make ci          the checks that CI runs"
	@echo "make signoff     the whole sign-off runs of the base and then of the respin"
	@echo "make respin      metal-only respin of the routed base, its GDS and the XOR below Metal1"
	@echo "make respin-signoff  the respin's whole sign-off run (make signoff runs it after the base's)"
	@echo "make handoff     hand-off views of both revisions"
	@echo "make handoff-manifest  sizes and SHA-256 of those views, with their pins and outline checked"
	@echo "make respin-stops  the respin script's two stops, each on a scratch copy of the base"
	@echo "make redo-STAGE  run one stage again, such as redo-pins or redo-cts"
	@echo "make e8-TARGET   TARGET on the eight-engine speed grade, such as e8-synth, e8-place, e8-route or e8-bench"
	@echo "make e8-signoff  the speed grade's whole sign-off (make signoff judges the base and the respin only)"
	@echo "make drc-extra   the drc check with the kit's extra rules on the base (respin-drc-extra, e8-drc-extra)"

# layout stages, each reading the database of the one before
STAGES := floorplan macros pins scan power global_place stitch detail_place cts global_route detail_route eco_timing
FLOW_COMMON := flow/common.tcl flow/settings.tcl

floorplan_inputs := flow/floorplan.tcl $(SYNTH_NETLIST)
macros_inputs := flow/macros.tcl $(FLOW_DIR)/floorplan.odb
pins_inputs := flow/pins.tcl $(FLOW_DIR)/macros.odb $(PIN_ORDER)
scan_inputs := flow/scan.tcl flow/scan_swap.tcl $(FLOW_DIR)/pins.odb
power_inputs := flow/power.tcl $(FLOW_DIR)/scan.odb
global_place_inputs := flow/global_place.tcl $(FLOW_DIR)/power.odb $(FUNC_SDC)
stitch_inputs := flow/stitch.tcl flow/spares.tcl flow/scan_stitch.tcl $(FLOW_DIR)/global_place.odb
detail_place_inputs := flow/detail_place.tcl $(FLOW_DIR)/stitch.odb $(FUNC_SDC)
timing_inputs := flow/timing.tcl $(FLOW_DIR)/detail_place.odb $(FUNC_SDC)
picture_inputs := scripts/layout_picture.py $(FLOW_DIR)/detail_place.odb

# stages from the clock tree on time both corners
ROUTE_STAGES := cts global_route detail_route eco_timing finish gds
ROUTE_COMMON := flow/route_common.tcl $(wildcard tools/layout_hooks.tcl)
cts_inputs := flow/cts.tcl $(ROUTE_COMMON) $(FLOW_DIR)/detail_place.odb $(FUNC_SDC)
global_route_inputs := flow/global_route.tcl $(ROUTE_COMMON) $(FLOW_DIR)/cts.odb $(FUNC_SDC)
detail_route_inputs := flow/detail_route.tcl $(ROUTE_COMMON) $(FLOW_DIR)/global_route.odb $(FUNC_SDC)
eco_timing_inputs := flow/eco_timing.tcl $(ROUTE_COMMON) $(FLOW_DIR)/detail_route.odb $(FUNC_SDC)
finish_inputs := flow/finish.tcl $(ROUTE_COMMON) $(FLOW_DIR)/eco_timing.odb $(FUNC_SDC)
gds_inputs := flow/gds.py design.json $(FLOW_DIR)/final.def
route_picture_inputs := scripts/layout_picture.py $(FLOW_DIR)/final.def

# a step runs again only when the content of one of its inputs changes
$(FLOW_DIR)/%.hash: $$($$*_inputs) $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGES:%=$(FLOW_DIR)/%.odb): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.hash
	@echo "layout stage $*"
	@$(PNR_RUN) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_DIR)/timing.txt: $(FLOW_DIR)/timing.hash
	@echo "timing at the slow corner"
	@$(PNR_RUN) flow/timing.tcl > $(FLOW_DIR)/timing.log 2>&1 || { tail -30 $(FLOW_DIR)/timing.log; exit 1; }

$(FLOW_DIR)/layout_placed.png: $(FLOW_DIR)/picture.hash
	python3 scripts/layout_picture.py --width 1600 $(FLOW_DIR)/detail_place.def $@

# the finish stage writes the final database, DEF and netlist that sign-off reads
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	@echo "layout stage finish"
	@$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || { tail -30 $(FLOW_DIR)/finish.log; exit 1; }

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash
	@echo "gds stream and merge"
	@python3 flow/gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/gds.log; exit 1; }

$(FLOW_DIR)/layout_routed.png: $(FLOW_DIR)/route_picture.hash
	python3 scripts/layout_picture.py --width 1600 $(FLOW_DIR)/final.def $@

.PHONY: floorplan place picture
floorplan: $(FLOW_DIR)/power.odb
	@cat $(FLOW_DIR)/floorplan.txt

place: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/timing.txt $(FLOW_DIR)/layout_placed.png
	@awk '{ total += $$1 } END { printf "layout stages %.0f s\n", total }' $(FLOW_DIR)/*.seconds
	@cat $(FLOW_DIR)/timing.txt

# sixteen colours keep the committed picture small
picture: $(FLOW_DIR)/layout_placed.png
	convert $< -colors 16 doc/layout_placed$(LEVEL_SUFFIX).png

.PHONY: route route-picture clock-report scan-sim
route: $(FLOW_DIR)/final.gds
	@awk '{ total += $$1 } END { printf "layout stages %.0f s\n", total }' $(FLOW_DIR)/*.seconds
	@cat $(FLOW_DIR)/final.txt

route-picture: $(FLOW_DIR)/layout_routed.png
	convert $< -colors 16 doc/layout_routed$(LEVEL_SUFFIX).png

clock-report: $(FLOW_DIR)/final.odb
	$(PNR_RUN) scripts/clock_report.tcl | tee $(FLOW_DIR)/clock_report.log | grep -v '^\[\|^read\|^generated'

scan-sim: $(FLOW_DIR)/final.v
	python3 scripts/scan_shift_sim/run.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt \
		--build $(FLOW_DIR)/scan_shift

redo-%:
	rm -f $(FLOW_DIR)/$*.hash
	$(MAKE) $(if $(filter $*,$(ROUTE_STAGES)),route,place)

# metal-only respin: a script on the routed base database, written to a folder of its own
RESPIN_BASE ?= $(FLOW_DIR)
RESPIN_FLOW_DIR ?= build/respin/flow

.PHONY: respin respin-xor
respin: $(RESPIN_FLOW_DIR)/xor.txt
	@cat $(RESPIN_FLOW_DIR)/respin_gates.txt $(RESPIN_FLOW_DIR)/final.txt

$(RESPIN_FLOW_DIR)/final.odb: flow/respin.tcl $(ROUTE_COMMON) $(FLOW_COMMON) $(RESPIN_BASE)/final.odb $(FUNC_SDC)
	@mkdir -p $(@D)
	@echo "metal-only respin of $(RESPIN_BASE)"
	@RESPIN_BASE=$(RESPIN_BASE) FLOW_BUILD=$(RESPIN_FLOW_DIR) $(PNR_RUN) flow/respin.tcl > $(RESPIN_FLOW_DIR)/respin.log 2>&1 \
		|| { tail -30 $(RESPIN_FLOW_DIR)/respin.log; exit 1; }

$(RESPIN_FLOW_DIR)/final.def $(RESPIN_FLOW_DIR)/final.v: $(RESPIN_FLOW_DIR)/final.odb ;

$(RESPIN_FLOW_DIR)/final.gds: flow/gds.py design.json $(RESPIN_FLOW_DIR)/final.def
	@echo "respin gds stream and merge"
	@python3 flow/gds.py $(RESPIN_FLOW_DIR)/final.def $@ > $(RESPIN_FLOW_DIR)/gds.log 2>&1 || { tail -30 $(RESPIN_FLOW_DIR)/gds.log; exit 1; }

# every layer below Metal1 must equal the base's
$(RESPIN_FLOW_DIR)/xor.txt: scripts/gds_xor.py $(RESPIN_BASE)/final.gds $(RESPIN_FLOW_DIR)/final.gds
	python3 scripts/gds_xor.py $(RESPIN_BASE)/final.gds $(RESPIN_FLOW_DIR)/final.gds > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

respin-xor: $(RESPIN_FLOW_DIR)/xor.txt

# The respin script stops on a base that keeps the named net of change 1 or the flag register of change 2,
# for no base built so far has them and their paths never ran. Each stop is seen to act on a scratch copy
# of the routed base that has been given the name.
RESPIN_PROBE_DIR := build/respin_probe
RESPIN_PROBES := qualified_net saturation_register
.PHONY: respin-stops
respin-stops: $(FLOW_DIR)/final.odb
	@for probe in $(RESPIN_PROBES); do \
	  dir=$(RESPIN_PROBE_DIR)/$$probe; rm -rf $$dir; mkdir -p $$dir/base $$dir/respin; \
	  RESPIN_BASE=$(FLOW_DIR) RESPIN_PROBE=$$probe FLOW_BUILD=$$dir/base $(PNR_RUN) flow/respin_probe.tcl \
	    > $$dir/probe.log 2>&1 || { tail -20 $$dir/probe.log; exit 1; }; \
	  if RESPIN_BASE=$$dir/base FLOW_BUILD=$$dir/respin $(PNR_RUN) flow/respin.tcl > $$dir/respin.log 2>&1; then \
	    echo "respin stops: FAIL, the respin ran through on the copy with $$probe"; exit 1; \
	  fi; \
	  stop=$$(grep -o 'respin: the base holds [^;]*' $$dir/respin.log | head -1); \
	  if [ -z "$$stop" ]; then \
	    tail -20 $$dir/respin.log; echo "respin stops: FAIL, the respin failed on the copy with $$probe for another reason"; exit 1; \
	  fi; \
	  echo "respin stops on $$probe: $$stop"; \
	done
	@echo "RESPIN STOPS PASS"

# testbench in the simulator, every run
.PHONY: bench
bench: sim-run

# The five drawn mutants that the sign-off's mutation check leaves as survivors, each built into a copy of
# the RTL and compared with it at every output port over every bench run (a simulation, not a proof).
# The control run takes a mutant that the bench catches, and passes only when the check fails on it.
.PHONY: survivor-sim survivor-sim-control respin-survivor-sim
survivor-sim:
	python3 scripts/survivor_sim/run.py --out build/survivor_sim
	$(MAKE) --no-print-directory survivor-sim-control

survivor-sim-control:
	@if python3 scripts/survivor_sim/run.py --mutants c03 --out build/survivor_sim_control > build/survivor_sim_control.log 2>&1; then \
	  cat build/survivor_sim_control.log; echo "survivor-sim control: the check passed a mutant that changes STATUS"; exit 1; \
	fi; \
	grep -q "^SURVIVOR SIM FAIL" build/survivor_sim_control.log || { cat build/survivor_sim_control.log; exit 1; }; \
	grep -m1 "DIFFER" build/survivor_sim_control.log; echo "survivor-sim control: the check fails on a caught mutant, as it must"

respin-survivor-sim: respin-rtl
	python3 scripts/survivor_sim/run.py --design $(RESPIN_DIR)/design.json --out $(RESPIN_DIR)/survivor_sim

# sign-off
.PHONY: signoff signoff-early
# both revisions: the base, then the respin laid out on the base's routed database
signoff: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(FLOW_DIR)
	$(MAKE) --no-print-directory scan-sim clock-report sim-xcheck survivor-sim
	python3 scripts/check_routed.py $(FLOW_DIR)/final.txt
	$(MAKE) --no-print-directory respin-signoff

signoff-early: $(FLOW_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def

# The kit's extra DRC rules, which the sign-off leaves out above 10,000 cells at a release: a copy of the
# level's configuration with them switched on, judged on the drc check alone (about 90 minutes on the base).
# Arguments: the configuration, its layout folder and the scratch folder.
DRC_EXTRA_DIR = build/drc_extra$(LEVEL_SUFFIX)
define drc_extra_run
	@mkdir -p $(3)
	{ echo 'name = "$(basename $(notdir $(1)))_extra_drc"'; echo 'patience = 40'; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' $(1); } > $(3)/config.toml
	@grep -qx 'extra_rules = true' $(3)/config.toml \
	  || { echo "drc-extra: $(1) holds no extra_rules setting to switch on"; exit 1; }
	signoff run $(3)/config.toml --only drc -j 3 -D layout=$(2) --out $(3)/signoff
endef
.PHONY: drc-extra respin-drc-extra
drc-extra: $(FLOW_DIR)/final.gds
	$(call drc_extra_run,$(SIGNOFF_CONFIG),$(FLOW_DIR),$(DRC_EXTRA_DIR))

# the respin's layout folder is its configuration's own
respin-drc-extra: respin-layout
	$(call drc_extra_run,$(RESPIN_SIGNOFF),$(RESPIN_FLOW_DIR),build/drc_extra_respin)

# continuous integration: two lanes side by side, the function checks and the layout flow with the checks
# that read its result; every check runs, and the count of both lanes closes the output
CI_FUNCTION := design bench8 e8bench e8diff survivors model
CI_LAYOUT := flow early floorplan-check routed-check equiv scan
CI_AFTER_FLOW := early floorplan-check routed-check equiv scan
CI_CHECKS := $(CI_FUNCTION) $(CI_LAYOUT)

.PHONY: ci ci-lane $(CI_CHECKS:%=ci-%)
ci:
	@mkdir -p build; rm -f build/ci_function.count build/ci_layout.count; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION)" CI_COUNT=build/ci_function.count > build/ci_function.log 2>&1 & \
	function_lane=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LAYOUT)" CI_COUNT=build/ci_layout.count; \
	wait $$function_lane; \
	echo "=== function lane (run beside the layout lane), its output:"; cat build/ci_function.log; \
	passed=0; failed=0; \
	for lane in function layout; do \
	  if [ -f build/ci_$$lane.count ]; then read p f < build/ci_$$lane.count; passed=$$((passed + p)); failed=$$((failed + f)); \
	  else echo "=== $$lane lane FAILED: it wrote no count"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@passed=0; failed=0; flow=ok; \
	for check in $(CI_LANE); do \
	  echo "=== $$check"; \
	  if [ $$flow != ok ] && [[ " $(CI_AFTER_FLOW) " == *" $$check "* ]]; then \
	    failed=$$((failed + 1)); echo "=== $$check FAILED: not run, the layout flow failed"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory ci-$$check; then passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; [ $$check != flow ] || flow=failed; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_COUNT); \
	echo "=== lane: $$passed passed, $$failed failed"

ci-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-bench8: bench-e8

# the speed grade's RTL and bench, all fourteen runs at eight engines
ci-e8bench: e8-bench

# the speed grade's RTL against its RTL before the power patch, at every output port
ci-e8diff: e8-diff-sim

ci-survivors: survivor-sim

ci-flow: route

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def

ci-floorplan-check:
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/detail_place.def

ci-routed-check:
	python3 scripts/check_routed.py $(FLOW_DIR)/final.txt

ci-equiv:
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(FLOW_DIR)/final.v

ci-scan: scan-sim

ci-model:
	python3 -m pytest -q tests

# hand-off views of the routed block, one session a corner
HANDOFF_CORNERS := slow typ fast
.PHONY: handoff
# each revision's views are written beside its routed database, in handoff/
define handoff_views
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "hand-off views of $(1), $$corner corner"; \
	  FLOW_BUILD=$(1) HANDOFF_CORNER=$$corner $(PNR_RUN) flow/handoff.tcl > $(1)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(1)/handoff_$$corner.log; exit 1; }; \
	done
	@ls $(1)/handoff
endef

handoff: $(FLOW_DIR)/final.gds
	$(call handoff_views,$(FLOW_DIR))
	$(MAKE) --no-print-directory respin-handoff

# generated from both revisions' hand-off views and committed as a run record: each file with its size and
# SHA-256, and the pins and outline of the LEF and of each Liberty view against the pin order and the RTL
HANDOFF_RUN ?=
.PHONY: handoff-manifest
handoff-manifest:
	python3 scripts/handoff_manifest.py --pins doc/pin_order.csv --rtl rtl/$(TOP).sv --package rtl/mlse_pkg.sv \
	  --run "$(HANDOFF_RUN)" --out runs/handoff_manifest.txt base=$(FLOW_DIR)/handoff respin=$(RESPIN_FLOW_DIR)/handoff

# the speed grade's views, against its own outline
.PHONY: e8-handoff-manifest
e8-handoff-manifest: e8-rtl
	python3 scripts/handoff_manifest.py --pins doc/pin_order.csv --rtl $(E8_DIR)/rtl/$(TOP).sv \
	  --package $(E8_DIR)/rtl/mlse_pkg.sv --engines 8 --run "$(HANDOFF_RUN)" --out runs/handoff_manifest_e8.txt \
	  e8=$(E8_DIR)/flow/handoff

# generated from the routed layout and committed: power feed points for sign-off, pin order
.PHONY: feed-points pin-order
feed-points: $(FLOW_DIR)/final.def
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/$(TOP)$(LEVEL_SUFFIX).power.toml

pin-order: $(FLOW_DIR)/final.def
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def doc/pin_order.csv

# the routed pins in the committed order: edge, place along it, pin and layer
.PHONY: pin-order-check
pin-order-check: $(FLOW_DIR)/final.def
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def $(FLOW_DIR)/pin_order.csv --compare doc/pin_order.csv

.PHONY: FORCE
FORCE:

# metal-only respin: the patches in eco/ applied to copies of rtl/ and tb/
RESPIN_DIR ?= build/respin
RESPIN_SOURCE ?= .
# an engine count written into the patched package, for the speed grade
RTL_ENGINES ?=
RESPIN_PATCHES := $(sort $(wildcard eco/change*.patch)) eco/bench.patch
RTL_PATCHES ?=
RESPIN_TESTS := $(SIM_TESTS) known_data recip_status
RESPIN_SIGNOFF := signoff/peridot_mlse_respin.toml

# Files are replaced only where their content changed, so the simulator rebuilds only after a change.
# A patch that no longer applies without fuzz stops the build, and nothing is left half patched.
.PHONY: respin-rtl respin-bench respin-function
respin-rtl:
	@rm -rf $(RESPIN_DIR)/staging
	@mkdir -p $(RESPIN_DIR)/staging
	@cp -r $(RESPIN_SOURCE)/rtl $(RESPIN_SOURCE)/tb $(RESPIN_DIR)/staging/
	@for patch in $(RESPIN_PATCHES) $(RTL_PATCHES); do \
	  if ! patch -p1 -d $(RESPIN_DIR)/staging --forward --batch --fuzz=0 --no-backup-if-mismatch \
	       --reject-file=- < $$patch > $(RESPIN_DIR)/staging/patch.log 2>&1; then \
	    cat $(RESPIN_DIR)/staging/patch.log; \
	    echo "respin: $$patch does not apply to the current rtl/ and tb/, refresh it"; \
	    exit 1; \
	  fi; \
	  echo "respin: applied $$patch"; \
	done
	@if [ -n "$(RTL_ENGINES)" ]; then \
	  sed -i 's/^`define MLSE_ENGINES [0-9]*$$/`define MLSE_ENGINES $(RTL_ENGINES)/' $(RESPIN_DIR)/staging/rtl/mlse_pkg.sv; \
	  grep -qx '`define MLSE_ENGINES $(RTL_ENGINES)' $(RESPIN_DIR)/staging/rtl/mlse_pkg.sv \
	    || { echo "rtl: the package holds no engine count to set to $(RTL_ENGINES)"; exit 1; }; \
	  echo "rtl: MLSE_ENGINES = $(RTL_ENGINES)"; \
	fi
	@rsync -rc --delete $(RESPIN_DIR)/staging/rtl/ $(RESPIN_DIR)/rtl/
	@rsync -rc --delete $(RESPIN_DIR)/staging/tb/ $(RESPIN_DIR)/tb/
	@rm -rf $(RESPIN_DIR)/staging
	@python3 scripts/respin_design.py --root $(RESPIN_DIR) $(RESPIN_DIR)/design.json

respin-bench: respin-rtl
	$(MAKE) --no-print-directory sim-run SIM_BUILD=build/respin_tb SIM_TESTS="$(RESPIN_TESTS)" \
	  RTL_FILES="$(RTL_FILES:rtl/%=$(RESPIN_DIR)/rtl/%)" \
	  TB_FILES="$(TB_FILES:tb/%=$(RESPIN_DIR)/tb/%)"

respin-function: respin-rtl
	signoff run $(RESPIN_SIGNOFF) --only design,bench,coverage,mutants -j 4 --out build/signoff/respin_function

# the respin's whole sign-off and hand-off views; respin-rtl rewrites only what changed, so the
# respin's synthesis and layout are redone only after a change of the patches or of the base
.PHONY: respin-signoff respin-handoff respin-layout respin-scan-sim
respin-layout: respin-rtl
	$(MAKE) --no-print-directory respin-synth $(RESPIN_FLOW_DIR)/xor.txt

respin-signoff: respin-layout
	signoff run $(RESPIN_SIGNOFF) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory respin-scan-sim respin-survivor-sim

# the respin's spare flops stay where the base's chains put them, so the base's chain list holds
respin-scan-sim: respin-layout
	python3 scripts/scan_shift_sim/run.py --netlist $(RESPIN_FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt \
		--build $(RESPIN_FLOW_DIR)/scan_shift

respin-handoff: respin-layout
	$(call handoff_views,$(RESPIN_FLOW_DIR))

# Eight-engine speed grade, level peridot_mlse_e8: the rtl/ and tb/ of the respin, patched by make respin-rtl
# into a folder of its own with MLSE_ENGINES = 8, and laid out by the same stage scripts and settings as the
# base. Each e8-TARGET runs TARGET of this file on the speed grade's folders.
E8_DIR := build/e8
E8_CONFIG := signoff/peridot_mlse_e8.toml
# the speed grade's own changes, applied after the respin's
E8_PATCHES := eco/e8_power.patch
E8_VARS = FLOW_DIR=$(E8_DIR)/flow SYNTH_DIR=$(E8_DIR)/synth \
  RTL_FILES="$(RTL_FILES:rtl/%=$(E8_DIR)/rtl/%)" TB_FILES="$(TB_FILES:tb/%=$(E8_DIR)/tb/%)" \
  SIGNOFF_CONFIG=$(E8_CONFIG) LEVEL_SUFFIX=_e8 SIM_BUILD=$(E8_DIR)/sim SIM_TESTS="$(RESPIN_TESTS)" \
  EQUIV_DIR=$(realpath build)/e8/synth/equiv EQUIV_LAYOUT_DIR=$(realpath build)/e8/equiv_layout \
  LAYOUT_NETLIST=$(E8_DIR)/flow/final.v PIN_ORDER=doc/pin_order.csv
E8_TARGETS := synth equiv floorplan place picture route route-picture clock-report scan-sim equiv-layout broadcast-slack \
  feed-points bench pin-order-check drc-extra

.PHONY: e8-rtl $(E8_TARGETS:%=e8-%) e8-signoff e8-handoff e8-floorplan-check
e8-rtl:
	@mkdir -p $(E8_DIR)
	@flock $(E8_DIR)/rtl.lock $(MAKE) --no-print-directory respin-rtl RESPIN_DIR=$(E8_DIR) RTL_ENGINES=8 \
	  RTL_PATCHES="$(E8_PATCHES)"

$(E8_TARGETS:%=e8-%): e8-rtl
	$(MAKE) --no-print-directory $(@:e8-%=%) $(E8_VARS)

e8-redo-%: e8-rtl
	$(MAKE) --no-print-directory redo-$* $(E8_VARS)

e8-floorplan-check:
	python3 scripts/check_floorplan.py --floorplan $(E8_DIR)/flow/floorplan.def --placed $(E8_DIR)/flow/detail_place.def

# the speed grade's whole sign-off and the checks beside it
e8-signoff: e8-route
	signoff run $(E8_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory e8-scan-sim e8-clock-report e8-pin-order-check e8-floorplan-check
	python3 scripts/check_routed.py $(E8_DIR)/flow/final.txt

e8-handoff: e8-route
	$(call handoff_views,$(E8_DIR)/flow)

# worst setup slack from the scheduler into each engine, on the routed and extracted layout
.PHONY: broadcast-slack
broadcast-slack: $(FLOW_DIR)/final.odb
	$(PNR_RUN) scripts/broadcast_slack.tcl > $(FLOW_DIR)/broadcast_slack.log 2>&1 || { tail -20 $(FLOW_DIR)/broadcast_slack.log; exit 1; }
	@cat $(FLOW_DIR)/broadcast_slack.txt

# Sustained rate of the speed grade with one to four active bursts, input always valid and output always ready.
# The bench prints a rate only in its runs one_burst, two_bursts and workload, so the three-burst case is played
# as workload from a cases folder of its own. Its fourth burst stays open with an empty queue over the window,
# which the bench counts as four open bursts while the scheduler finds three tags with samples.
E8_RATES_DIR := $(E8_DIR)/rates
E8_RATES_CASES ?= tests/cases
E8_RATE_RUNS = 1:one_burst:$(E8_RATES_CASES) 2:two_bursts:$(E8_RATES_CASES) \
  3:workload:$(E8_RATES_DIR)/three_bursts 4:workload:$(E8_RATES_CASES)

.PHONY: e8-rates
e8-rates:
	@test -x $(E8_DIR)/sim/verilator/$(TB_TOP) || { echo "e8-rates: no eight-engine simulator binary, run make e8-bench"; exit 1; }
	@mkdir -p $(E8_RATES_DIR)/logs $(E8_RATES_DIR)/three_bursts
	@python3 model/make_cases.py --revision respin --output $(E8_RATES_DIR)/cases three_bursts
	@ln -sfn ../cases/three_bursts $(E8_RATES_DIR)/three_bursts/workload
	@failed=""; \
	for run in $(E8_RATE_RUNS); do \
	  IFS=: read -r bursts test cases <<< "$$run"; \
	  log=$(E8_RATES_DIR)/logs/bursts_$$bursts.log; \
	  $(E8_DIR)/sim/verilator/$(TB_TOP) +test=$$test +cases=$$cases +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  line=$$(grep '^rate over samples' $$log | tail -1); \
	  read -r _ _ _ first _ last rate _ <<< "$$line"; \
	  reason=$$(grep -m1 '^BENCH FAIL' $$log); \
	  [ -n "$$reason" ] || [ $$code -eq 0 ] || reason="exit code $$code"; \
	  [ -n "$$reason" ] || [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || reason="no BENCH PASS"; \
	  [ -n "$$reason" ] || [ -n "$$rate" ] || reason="no rate line"; \
	  if [ -z "$$reason" ]; then \
	    printf 'bursts %s: %s cycles per symbol, samples %s to %s of %s/%s\n' $$bursts $$rate $$first $${last%:} $$cases $$test; \
	  else \
	    printf 'bursts %s: FAIL, %s, see %s\n' $$bursts "$$reason" $$log; \
	    failed="$$failed $$bursts"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "e8-rates: no rate for bursts$$failed"; exit 1; }

# where the speed grade's power goes, from a sign-off run's power and activity reports
E8_POWER_RUN ?= build/signoff/peridot_mlse_e8
.PHONY: e8-power-breakdown
e8-power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(E8_POWER_RUN) --synth $(E8_DIR)/synth/$(TOP).v --layout $(E8_DIR)/flow/final.v

# The speed grade's own changes keep every output as it was in function mode: the synthesized netlist of
# the patched rtl against the rtl without them. The new clock gates open with scan_en, as every gate
# does, where the reference's load enables do not, so scan_en and scan_mode are held low.
E8_BEFORE_DIR := build/e8_before
.PHONY: e8-equiv-before
e8-equiv-before: e8-synth
	@mkdir -p $(E8_BEFORE_DIR)
	@flock $(E8_BEFORE_DIR)/rtl.lock $(MAKE) --no-print-directory respin-rtl RESPIN_DIR=$(E8_BEFORE_DIR) RTL_ENGINES=8
	$(MAKE) --no-print-directory -o $(E8_DIR)/synth/$(TOP).v equiv SYNTH_DIR=$(E8_DIR)/synth \
	  RTL_FILES="$(RTL_FILES:rtl/%=$(E8_BEFORE_DIR)/rtl/%)" EQUIV_DIR=$(realpath build)/e8/equiv_before EQUIV_FUNCTION_MODE=1

# the same comparison by simulation at every output port, over the bench's runs, the extra bench runs and
# three core resets inside a burst; the control compares the four-engine respin with the eight-engine
# RTL, whose outputs differ, and must fail
.PHONY: e8-diff-sim e8-diff-sim-control
e8-diff-sim: e8-rtl
	@mkdir -p $(E8_BEFORE_DIR)
	@flock $(E8_BEFORE_DIR)/rtl.lock $(MAKE) --no-print-directory respin-rtl RESPIN_DIR=$(E8_BEFORE_DIR) RTL_ENGINES=8
	python3 scripts/diff_sim.py --reference $(E8_BEFORE_DIR)/design.json --candidate $(E8_DIR)/design.json \
	  --out build/e8_diff_sim

e8-diff-sim-control: e8-rtl respin-rtl
	@if python3 scripts/diff_sim.py --reference $(RESPIN_DIR)/design.json --candidate $(E8_DIR)/design.json \
	    --out build/e8_diff_sim_control > build/e8_diff_sim_control.log 2>&1; then \
	  cat build/e8_diff_sim_control.log; echo "e8-diff-sim control: the check passed two designs whose outputs differ"; exit 1; \
	fi; \
	grep -q "^DIFF SIM FAIL" build/e8_diff_sim_control.log || { cat build/e8_diff_sim_control.log; exit 1; }; \
	grep -m1 "DIFFER" build/e8_diff_sim_control.log; echo "e8-diff-sim control: the check fails on designs whose outputs differ, as it must"
