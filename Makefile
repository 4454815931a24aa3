NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR = /tmp

# the platform sets its own list, so ours goes on ORFS's command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# levels that use a child's views
NEEDS.trc_top = views-trc_slice

# Release 2.1's metal-only change on the released top: its reference synthesis reads a copy
# of the sources with the patch set applied, and its own stages start from the top's final
# database
CONFIG.trc_top_log_wrap_clear = eco/log_wrap_clear/config.mk
# The change stands on the slice's final views, which make signoff writes before it; they
# are not a prerequisite here, since views-trc_slice would otherwise rebuild them from the
# slice's placement.
NEEDS.trc_top_log_wrap_clear = build/trc_top_log_wrap_clear/source.done

config = $(or $(CONFIG.$1),flow/$1/config.mk)
results = build/$1/orfs/results/asap7/$1/base

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(2) \
	DESIGN_CONFIG=$(CURDIR)/$(call config,$1) \
	DESIGN_NICKNAME=$1 \
	WORK_HOME=$(CURDIR)/build/$1/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# stage digests
orfs_stages.synth = synth
orfs_stages.floorplan = floorplan
orfs_stages.gpl = place
orfs_stages.place = place
orfs_stages.cts = cts
orfs_stages.route = grt route
orfs_stages.eco = route
orfs_stages.finish = final

# variables that no ORFS stage lists
stage_variables.eco = ECO_REROUTE_ALL ECO_TCL ECO_GLOBAL_ROUTE_TCL ECO_BUFFER ECO_CLOCK_BUFFER ECO_MAX_SLEW ECO_DELAY_CELL HOLD_SLACK_MARGIN ECO_PORT_SKEW ECO_SHIFT_MARGIN ECO_BLOCK_INPUT_SLEW ECO_SETUP_MARGIN

# the ECO delays shift-mode hold paths to this slack, in ps
export ECO_SHIFT_MARGIN = 30
stage_variables.eco.trc_top = SHIFT_SDC_FILE
stage_variables.cts.trc_top = MACRO_CLOCK_BUFFER SLICE_LATENCY SHIFT_HOLD_TCL SHIFT_SDC_FILE

digest_variables = $(shell tclsh flow/lib/digest.tcl $1 "$(orfs_stages.$1)" -)

define stamp
	@mkdir -p build/$*/stamps
	@$(call orfs,$*,-f $(CURDIR)/flow/lib/digest.mk) digest-variables \
		DIGEST_OUT=$(CURDIR)/build/$*/stamps/$1.variables \
		DIGEST_VARIABLES='$(call digest_variables,$1) $(stage_variables.$1) $(stage_variables.$1.$*)'
	@tclsh flow/lib/digest.tcl $1 "$(orfs_stages.$1)" build/$*/stamps/$1.variables $@ $2
endef

# a digest of files' content and of a text, renewed only when it changes, for stages that no
# ORFS stage lists
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $1 | sed 's| .*/| |'; echo '$2'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define keep
	cp $(call results,$*)/$1 build/$*/$2
endef

.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

# the patch set, applied to a copy of the sources
LOG_WRAP_SOURCES = $(shell find rtl model tb -type f)

build/trc_top_log_wrap_clear/source.done: $(LOG_WRAP_SOURCES) $(wildcard eco/log_wrap_clear/*.patch)
	rm -rf $(@D)/source
	mkdir -p $(@D)/source
	cp -r rtl model tb $(@D)/source/
	for patch in $(sort $(wildcard eco/log_wrap_clear/*.patch)); do \
		patch -d $(@D)/source -p0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: source-log-wrap-clear
source-log-wrap-clear: build/trc_top_log_wrap_clear/source.done

# synthesis
.PHONY: synth-%
synth-%: build/%/synth.odb ;

build/%/stamps/synth.sha: FORCE $$(NEEDS.$$*)
	$(call stamp,synth)

build/%/synth.odb: build/%/stamps/synth.sha
	$(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth
	$(call keep,1_2_yosys.v,synth.v)
	$(call keep,1_synth.sdc,synth.sdc)
	$(call keep,1_synth.odb,synth.odb)
	@grep -E " cells$$|Chip area" build/$*/orfs/reports/asap7/$*/base/synth_stat.txt

# floorplan
.PHONY: floorplan-%
floorplan-%: build/%/floorplan.odb ;

build/%/stamps/floorplan.sha: build/%/synth.odb FORCE
	$(call stamp,floorplan,build/$*/stamps/synth.sha)

build/%/floorplan.odb: build/%/stamps/floorplan.sha
	$(call orfs,$*) do-floorplan
	$(call keep,2_floorplan.sdc,floorplan.sdc)
	$(call keep,2_floorplan.odb,floorplan.odb)

# global placement
.PHONY: gpl-%
gpl-%: build/%/gpl.odb ;

build/%/stamps/gpl.sha: build/%/floorplan.odb FORCE
	$(call stamp,gpl,build/$*/stamps/floorplan.sha)

build/%/gpl.odb: build/%/stamps/gpl.sha
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call keep,3_3_place_gp.odb,gpl.odb)

# detailed placement
.PHONY: place-%
place-%: build/%/placed.odb ;

build/%/stamps/place.sha: build/%/gpl.odb FORCE
	$(call stamp,place,build/$*/stamps/gpl.sha)

build/%/placed.odb: build/%/stamps/place.sha
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call keep,3_place.sdc,placed.sdc)
	$(call keep,3_place.odb,placed.odb)

# clock tree
.PHONY: cts-%
cts-%: build/%/cts.odb ;

build/%/stamps/cts.sha: build/%/placed.odb FORCE
	$(call stamp,cts,build/$*/stamps/place.sha)

# levels whose shift-mode hold needs a step of its own after the tree
SHIFT_HOLD.trc_top = 1

build/%/cts.odb: build/%/stamps/cts.sha
	$(call orfs,$*) do-cts
	$(if $(SHIFT_HOLD.$*),$(call orfs,$*) run RUN_SCRIPT='$$(SHIFT_HOLD_TCL)' RUN_LOG_NAME_STEM=4_2_shift_balance SHIFT_STEP=balance SHIFT_CORNER=fast)
	$(if $(SHIFT_HOLD.$*),$(call orfs,$*) run RUN_SCRIPT='$$(SHIFT_HOLD_TCL)' RUN_LOG_NAME_STEM=4_3_shift_hold_slow SHIFT_STEP=hold SHIFT_CORNER=slow)
	$(if $(SHIFT_HOLD.$*),$(call orfs,$*) run RUN_SCRIPT='$$(SHIFT_HOLD_TCL)' RUN_LOG_NAME_STEM=4_3_shift_hold_fast SHIFT_STEP=hold SHIFT_CORNER=fast)
	$(call keep,4_cts.sdc,cts.sdc)
	$(call keep,4_cts.odb,cts.odb)

# routing
.PHONY: route-%
route-%: build/%/route.odb ;

build/%/stamps/route.sha: build/%/cts.odb FORCE
	$(call stamp,route,build/$*/stamps/cts.sha)

build/%/route.odb: build/%/stamps/route.sha
	$(call orfs,$*) do-route
	$(call keep,5_route.sdc,route.sdc)
	$(call keep,5_route.odb,route.odb)

# repairs on the routed database: slew, capacitance and hold at both corners, and hold in
# shift mode where the level has a shift step
.PHONY: eco-%
eco-%: build/%/eco.odb ;

build/%/stamps/eco.sha: build/%/route.odb FORCE
	$(call stamp,eco,build/$*/stamps/route.sha)

# Rounds of the ECO: each later round starts from the database of the one before. A delay
# cell before one load of a net speeds up the net's other loads, which the fix session, timing
# the functional mode only, does not see; in trc_top-13 that left a sibling 13 ps short of
# shift-mode hold. The second round's shift sessions find such misses.
ECO_ROUNDS.trc_top = 2

# finish leaves its input in the results, so the routed database goes back first
build/%/eco.odb: build/%/stamps/eco.sha
	@mkdir -p build/$*/reports
	cp build/$*/route.odb $(call results,$*)/5_route.odb
	cp build/$*/route.sdc $(call results,$*)/5_route.sdc
	for round in $$(seq 1 $(or $(ECO_ROUNDS.$*),1)); do \
		if [ $$round -gt 1 ]; then cp $@ $(call results,$*)/5_route.odb || exit 1; fi; \
		rm -f build/$*/reports/eco_nets_shift*.txt build/$*/reports/eco_nets_open.txt; \
		for step in find $(if $(SHIFT_HOLD.$*),find_shift:slow find_shift:fast) fix reroute check; do \
			$(call orfs,$*) run RUN_SCRIPT='$$(ECO_TCL)' \
				RUN_LOG_NAME_STEM=5_4_eco_$${round}_$$(echo $$step | tr : _) \
				ECO_STEP=$${step%:*} ECO_SHIFT_CORNER=$${step#*:} \
				ECO_LAST_ROUND=$$([ $$round -eq $(or $(ECO_ROUNDS.$*),1) ] && echo 1 || echo 0) \
				ECO_LIST=$(CURDIR)/build/$*/reports/eco_nets.txt \
				ECO_OUTPUT=$(CURDIR)/$@ || exit 1; \
		done; \
	done

# Final report and GDS, from the ECO's database. The slice takes the ECO as well since release
# 2.0: its routed database (trc_slice-17) read 335 ps of slew at SS on an 85-load scan-enable
# net that placement had sized from its estimate, and -1.0 ps of hold at FF on an input pin.
ECO.trc_top = 1
ECO.trc_slice = 1
finish_from = $(if $(ECO.$1),eco,route)

.PHONY: finish-%
finish-%: build/%/final.gds ;

build/%/stamps/finish.sha: build/%/$$(call finish_from,$$*).odb FORCE
	$(call stamp,finish,build/$*/stamps/$(call finish_from,$*).sha)

build/%/final.gds: build/%/stamps/finish.sha
	$(if $(ECO.$*),cp build/$*/eco.odb $(call results,$*)/5_route.odb)
	$(call orfs,$*) do-finish do-gds
	$(call keep,6_final.sdc,final.sdc)
	$(call keep,6_final.odb,final.odb)
	$(call keep,6_final.v,final.v)
	$(call keep,6_final.gds,final.gds)

# Release 2.1's metal-only change on release 2.0's final top. The plan compares the patched
# RTL's synthesis with the released one and proves the spare gates' function; the patch
# reconnects spares and the revision tie on a copy of the final database; pre-route timing
# gives each changed net's slack before and after; the route lays only the changed nets, with
# every other wire held, and the splice puts them into the patched database. Each stage runs
# again when the content of its inputs changes.
LOG_WRAP = build/trc_top_log_wrap_clear
ECO.trc_top_log_wrap_clear = 1
LOG_WRAP_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LOG_WRAP_MACRO_LEFS = build/trc_slice/views/trc_slice.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
LOG_WRAP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(LOG_WRAP_MACRO_LEFS)
LOG_WRAP_SPEF = build/signoff/trc_top/parasitics/SS.spef

# The new paths into the spare flop missed hold at FF by 2.5 ps on the pre-route estimate (the
# spare's ungated leaf reaches it 80 ps after the write index's gated leaf), so its D takes
# the group's buffer and its XOR2, whose other input stays on the tie.
LOG_WRAP_HOLD_DELAY = buffer xor

$(LOG_WRAP)/stamps/plan.sha: $(LOG_WRAP)/synth.odb FORCE
	$(call content_stamp,build/trc_top/synth.v $(LOG_WRAP)/synth.v build/trc_top/final.v eco/log_wrap_clear/plan.py)

$(LOG_WRAP)/plan.tcl: $(LOG_WRAP)/stamps/plan.sha
	@mkdir -p $(LOG_WRAP)/reports
	python3 eco/log_wrap_clear/plan.py build/trc_top/synth.v $(LOG_WRAP)/synth.v build/trc_top/final.v $@ \
		$(LOG_WRAP_LIBERTY) -- $(LOG_WRAP_MACRO_LEFS) > $(LOG_WRAP)/reports/plan.log 2>&1; \
		status=$$?; cat $(LOG_WRAP)/reports/plan.log; test $$status -eq 0

$(LOG_WRAP)/stamps/patch.sha: $(LOG_WRAP)/plan.tcl FORCE
	$(call content_stamp,$(LOG_WRAP)/plan.tcl build/trc_top/final.odb eco/log_wrap_clear/patch.tcl,$(LOG_WRAP_HOLD_DELAY) / $(LOG_WRAP_BUFFERED_TAPS))

$(LOG_WRAP)/patched.odb: $(LOG_WRAP)/stamps/patch.sha
	env ECO_PLAN=$(LOG_WRAP)/plan.tcl ECO_START=build/trc_top/final.odb ECO_REPORTS=$(LOG_WRAP)/reports \
		ECO_CHANGED=$(LOG_WRAP)/changed_nets.txt ECO_TAPPED=$(LOG_WRAP)/tapped_nets.txt \
		ECO_SPARE_FLOP=$(LOG_WRAP)/spare_flop.txt ECO_OUTPUT=$@ \
		ECO_HOLD_DELAY='$(LOG_WRAP_HOLD_DELAY)' ECO_BUFFERED_TAPS='$(LOG_WRAP_BUFFERED_TAPS)' \
		openroad -no_init -exit eco/log_wrap_clear/patch.tcl > $(LOG_WRAP)/reports/patch.log 2>&1; \
		status=$$?; grep "^patch:\|^ \|rror" $(LOG_WRAP)/reports/patch.log; test $$status -eq 0

# the equivalence reference: the patched RTL's synthesis, with its flag named as the spare flop
$(LOG_WRAP)/reference.v: $(LOG_WRAP)/patched.odb
	python3 eco/log_wrap_clear/reference.py $(LOG_WRAP)/synth.v $$(cat $(LOG_WRAP)/spare_flop.txt) $@

# pre-route timing, one corner and mode a session, before and after the change
LOG_WRAP_TIMING = $(foreach state,before after,$(foreach corner,slow fast,$(foreach mode,func shift,$(state):$(corner):$(mode))))

$(LOG_WRAP)/stamps/timing.sha: $(LOG_WRAP)/patched.odb FORCE
	$(call content_stamp,$(LOG_WRAP)/patched.odb $(LOG_WRAP_SPEF) eco/log_wrap_clear/timing.tcl eco/log_wrap_clear/timing_table.py sdc/trc_top_func.sdc sdc/trc_top_shift.sdc)

$(LOG_WRAP)/reports/pre_route_timing.txt: $(LOG_WRAP)/stamps/timing.sha
	rm -rf $(LOG_WRAP)/timing
	mkdir -p $(LOG_WRAP)/timing
	for session in $(LOG_WRAP_TIMING); do \
		set -- $$(echo $$session | tr : ' '); \
		{ env ECO_STATE=$$1 ECO_CORNER=$$2 ECO_MODE=$$3 ECO_START=$(CURDIR)/build/trc_top/final.odb \
			ECO_PATCHED=$(CURDIR)/$(LOG_WRAP)/patched.odb ECO_CHANGED=$(CURDIR)/$(LOG_WRAP)/changed_nets.txt \
			ECO_SPEF=$(CURDIR)/$(LOG_WRAP_SPEF) ECO_WORK=$(CURDIR)/$(LOG_WRAP)/timing ECO_PLAN=$(CURDIR)/$(LOG_WRAP)/plan.tcl \
			ECO_SPARE_FLOP=$(CURDIR)/$(LOG_WRAP)/spare_flop.txt \
			$(call orfs,trc_top_log_wrap_clear) run RUN_SCRIPT=$(CURDIR)/eco/log_wrap_clear/timing.tcl \
			RUN_LOG_NAME_STEM=timing_$$1_$$2_$$3 > $(LOG_WRAP)/timing/$$1_$$2_$$3.log 2>&1; \
		echo $$? > $(LOG_WRAP)/timing/$$1_$$2_$$3.status; } & \
	done; \
	wait; \
	for session in $(LOG_WRAP_TIMING); do \
		test "$$(cat $(LOG_WRAP)/timing/$$(echo $$session | tr : _).status)" = 0 \
			|| { echo "FAIL timing session $$session, see $(LOG_WRAP)/timing"; exit 1; }; \
	done
	python3 eco/log_wrap_clear/timing_table.py $(LOG_WRAP)/timing $@

# the same sessions on the routed change with its own sign-off extraction, after sign-off
.PHONY: timing-log-wrap-clear
timing-log-wrap-clear:
	rm -f $(LOG_WRAP)/timing/final_*
	for session in $(foreach corner,slow fast,$(foreach mode,func shift,final:$(corner):$(mode))); do \
		set -- $$(echo $$session | tr : ' '); \
		{ env ECO_STATE=$$1 ECO_CORNER=$$2 ECO_MODE=$$3 ECO_FINAL=$(CURDIR)/$(LOG_WRAP)/final.odb \
			ECO_FINAL_SPEF=$(CURDIR)/build/signoff/trc_top_log_wrap_clear/parasitics/SS.spef \
			ECO_CHANGED=$(CURDIR)/$(LOG_WRAP)/changed_nets.txt ECO_WORK=$(CURDIR)/$(LOG_WRAP)/timing \
			ECO_PLAN=$(CURDIR)/$(LOG_WRAP)/plan.tcl ECO_SPARE_FLOP=$(CURDIR)/$(LOG_WRAP)/spare_flop.txt \
			$(call orfs,trc_top_log_wrap_clear) run RUN_SCRIPT=$(CURDIR)/eco/log_wrap_clear/timing.tcl \
			RUN_LOG_NAME_STEM=timing_$$1_$$2_$$3 > $(LOG_WRAP)/timing/$$1_$$2_$$3.log 2>&1; \
		echo $$? > $(LOG_WRAP)/timing/$$1_$$2_$$3.status; } & \
	done; \
	wait; \
	for corner in slow fast; do for mode in func shift; do \
		test "$$(cat $(LOG_WRAP)/timing/final_$${corner}_$$mode.status)" = 0 \
			|| { echo "FAIL timing session final $$corner $$mode, see $(LOG_WRAP)/timing"; exit 1; }; \
	done; done
	python3 eco/log_wrap_clear/timing_table.py $(LOG_WRAP)/timing $(LOG_WRAP)/reports/final_timing.txt final

# the route of the changed nets, and the splice into the patched database
$(LOG_WRAP)/stamps/route.sha: $(LOG_WRAP)/reports/pre_route_timing.txt FORCE
	$(call content_stamp,$(LOG_WRAP)/patched.odb $(LOG_WRAP)/changed_nets.txt $(LOG_WRAP)/tapped_nets.txt eco/log_wrap_clear/route.py eco/log_wrap_clear/splice.py flow/trc_top/route.tcl)

$(LOG_WRAP)/eco.odb: $(LOG_WRAP)/stamps/route.sha
	env ECO_LEFS='$(LOG_WRAP_LEFS)' ECO_DEF=$(LOG_WRAP)/patched.def ECO_CHANGED=$(LOG_WRAP)/changed_nets.txt \
		ECO_TAPPED=$(LOG_WRAP)/tapped_nets.txt ECO_WIRES=$(LOG_WRAP)/wires.json \
		ECO_REPORT=$(LOG_WRAP)/reports/route_drc.rpt ECO_ROUTE_TCL=flow/trc_top/route.tcl ECO_THREADS=$(NUM_CORES) \
		openroad -python -no_init -exit eco/log_wrap_clear/route.py > $(LOG_WRAP)/reports/route.log 2>&1; \
		status=$$?; grep "^route:" $(LOG_WRAP)/reports/route.log; test $$status -eq 0
	env ECO_PATCHED=$(LOG_WRAP)/patched.odb ECO_WIRES=$(LOG_WRAP)/wires.json ECO_START=build/trc_top/final.odb \
		ECO_SUMMARY=$(LOG_WRAP)/reports/rerouted.txt ECO_OUTPUT=$@ \
		openroad -python -no_init -exit eco/log_wrap_clear/splice.py
	@mkdir -p $(call results,trc_top_log_wrap_clear)
	cp build/trc_top/final.sdc $(call results,trc_top_log_wrap_clear)/5_route.sdc
	cp build/trc_top/final.sdc $(LOG_WRAP)/eco.sdc
	cp $(LOG_WRAP)/stamps/route.sha $(LOG_WRAP)/stamps/eco.sha

.PHONY: eco-log-wrap-clear image-log-wrap-clear handoff-log-wrap-clear
eco-log-wrap-clear: $(LOG_WRAP)/final.gds $(LOG_WRAP)/reference.v

# the change's area with only its own wires
image-log-wrap-clear: $(LOG_WRAP)/final.gds
	env QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(LOG_WRAP)/final.odb ECO_CHANGED=$(LOG_WRAP)/changed_nets.txt \
		IMAGE_FILE=$(LOG_WRAP)/change.png openroad -no_init -exit eco/log_wrap_clear/image.tcl

# hand-off of release 2.1: release 2.0's slice and the changed top, with the used spares
# marked in the top's spare list and the top's LEF compared with release 1.1's pins
LOG_WRAP_HANDOFF = build/handoff/log_wrap_clear
LOG_WRAP_HANDOFF_BUILD = build/handoff_build/log_wrap_clear

handoff-log-wrap-clear: $(LOG_WRAP)/final.gds
	mkdir -p $(LOG_WRAP_HANDOFF_BUILD)
	ln -sfn $(CURDIR)/build/trc_slice $(LOG_WRAP_HANDOFF_BUILD)/trc_slice
	ln -sfn $(CURDIR)/$(LOG_WRAP) $(LOG_WRAP_HANDOFF_BUILD)/trc_top
	$(MAKE) handoff HANDOFF_DIR=$(LOG_WRAP_HANDOFF) HANDOFF_BUILD=$(LOG_WRAP_HANDOFF_BUILD)
	$(MAKE) lef-compare HANDOFF_DIR=$(LOG_WRAP_HANDOFF)

# reports and views of a built stage
VIEWS_FROM ?= placed
TIMING_FROM ?= placed
IMAGE_FROM ?= placed

.PHONY: timing-% image-% views-% early-%
timing-%: build/%/$(TIMING_FROM).odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing.tcl \
		RUN_LOG_NAME_STEM=$(TIMING_FROM)_timing \
		TIMING_DATABASE=$(CURDIR)/$< \
		TIMING_REPORT=$(CURDIR)/build/$*/reports/$(TIMING_FROM)_timing.rpt

image-%: build/%/$(IMAGE_FROM).odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl \
		RUN_LOG_NAME_STEM=image_$(IMAGE_FROM) \
		IMAGE_DATABASE=$(CURDIR)/$< \
		IMAGE_FILE=$(CURDIR)/build/$*/$(IMAGE_FROM).png

views-%: build/%/views.done ;

build/%/views.done: build/%/$(VIEWS_FROM).odb
	for corner in slow fast typical; do \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner \
			VIEWS_CORNER=$$corner \
			VIEWS_DATABASE=$(CURDIR)/$< \
			VIEWS_DIR=$(CURDIR)/build/$*/views || exit 1; \
	done
	cp sdc/$*_*.sdc build/$*/views/
	touch $@

early-%: build/%/placed.odb
	signoff run signoff/$*.toml --early build/$*/placed.odb

# checks on a level's global placement, for continuous integration
.PHONY: ci ci-gpl-%
ci:
	scripts/ci.sh

ci-gpl-%: build/%/gpl.odb
	@mkdir -p build/$*/reports
	@for sdc in sdc/$*_*.sdc; do \
		log=build/$*/reports/gpl_check_$$(basename $$sdc .sdc).log; \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/gpl_check.tcl \
			RUN_LOG_NAME_STEM=gpl_check \
			CHECK_DATABASE=$(CURDIR)/$< \
			CHECK_SDC=$(CURDIR)/$$sdc \
			CHECK_FREE_PORTS="$(or $(FREE_PORTS.$*),scan_en)" > $$log 2>&1; \
		status=$$?; \
		grep -E "^(PASS|FAIL)" $$log; \
		if grep -E "STA-0(138|349|351|354|361|363|366)" $$log; then \
			echo "FAIL $$sdc names an object that does not exist"; exit 1; \
		fi; \
		grep -q "^GPL CHECK PASS" $$log && [ $$status -eq 0 ] || { echo "FAIL gpl check on $$sdc, see $$log"; exit 1; }; \
	done

.PHONY: clean-%
clean-%:
	rm -rf build/$*

# trc_top: sign-off power sources from the bump plan
.PHONY: sources-trc_top
sources-trc_top: flow/trc_top/bumps.toml

flow/trc_top/bumps.toml: flow/trc_top/bumps.tcl
	tclsh $< > $@

# project's own sign-off scripts, run one after another because Verilator takes 4 threads
SCRIPTS_FROM ?= placed
TARGETS_FROM ?= placed

.PHONY: scan-shift-% four-state four-state-netlist targets-% flat-timing script-faults
scan-shift-%:
	LEVEL=$* FROM=$(SCRIPTS_FROM) scripts/scan_shift/run.sh

four-state:
	scripts/four_state/run.sh

four-state-netlist:
	FROM=$(SCRIPTS_FROM) scripts/four_state/run.sh

# Release 2.1 is checked on its patched sources and its final top with release 2.0's slice,
# each run expecting the ID of its own model. The old flag flop check takes the sign-off netlist.
LOG_WRAP_SOURCE = $(LOG_WRAP)/source
OLD_FLOP_NETLIST ?= build/signoff/trc_top_log_wrap_clear/layout/final.v

.PHONY: four-state-log-wrap-clear scan-shift-log-wrap-clear old-flop-check
four-state-log-wrap-clear: $(LOG_WRAP)/source.done
	status=0; \
	SOURCE=$(LOG_WRAP_SOURCE) WORK=build/scripts/four_state/log_wrap_clear_rtl scripts/four_state/run.sh || status=1; \
	SOURCE=$(LOG_WRAP_SOURCE) FROM=final TOP_NETLIST=build/signoff/trc_top_log_wrap_clear/layout/final.v \
		WORK=build/scripts/four_state/log_wrap_clear_final scripts/four_state/run.sh || status=1; \
	exit $$status

scan-shift-log-wrap-clear:
	LEVEL=trc_top_log_wrap_clear FROM=final scripts/scan_shift/run.sh

old-flop-check:
	python3 scripts/eco/old_flop_fanout.py $(OLD_FLOP_NETLIST)

targets-%: build/%/$(TARGETS_FROM).odb
	LEVEL=$* ODB=$< openroad -no_init -exit scripts/check_targets.tcl

flat-timing:
	FROM=$(SCRIPTS_FROM) sta -no_init -exit scripts/flat_timing.tcl

script-faults:
	scripts/ir_map/fault.sh
	scripts/scan_shift/fault.sh
	scripts/four_state/fault.sh
	scripts/eco/fault.sh
	scripts/check_targets_fault.sh
	scripts/flat_timing_fault.sh
	scripts/check_floorplan_fault.sh
	! python3 scripts/power/slice_shift_power.py build/no_such_run/report.json build/no_such_table.toml
	scripts/handoff/fault.sh
	sed '0,/^ *RECT /s/RECT  *\([0-9.]*\)/RECT 0.5/' $(HANDOFF_DIR)/trc_slice/trc_slice.lef > build/damaged_pin.lef
	! python3 scripts/handoff/lef_pins.py build/damaged_pin.lef tests/cases/lef/trc_slice_release_1.1.txt

# static drop of both rails in both modes at both levels, with a map of each, from the
# sign-off runs of both levels and their shift variants; the maps are drawn even where a
# drop check fails
SIGNOFF_RUNS = trc_slice trc_slice_shift trc_top trc_top_shift trc_top_log_wrap_clear trc_top_log_wrap_clear_shift
run_dir = build/signoff/$(subst _shift,-shift,$1)
map_name = $(if $(findstring _shift,$1),$1,$1_func)
export drop_check = import json, sys; items = [i for i in json.load(open(sys.argv[1]))["checks"]["ir"]["items"] if i["name"].startswith("drop/")]; sys.exit(0 if len(items) == 2 and all(i["status"] == "pass" for i in items) else 1)

.PHONY: ir-maps
ir-maps:
	mkdir -p build/ir/maps
	status=0; \
	$(foreach run,$(SIGNOFF_RUNS), \
		python3 -c "$$drop_check" $(call run_dir,$(run))/report.json || { echo "FAIL drop of $(run)"; status=1; }; \
		for net in VDD VSS; do \
			python3 scripts/ir_map/ir_map.py $(call run_dir,$(run)) $$net build/ir/maps/$(call map_name,$(run))_$$net.png || status=1; \
		done;) \
	exit $$status

# the top's shift power table takes each slice at the power of the slice's own shift run
flow/trc_top/shift_power.toml: FORCE
	python3 scripts/power/slice_shift_power.py $(call run_dir,trc_slice_shift)/report.json $@

# one sign-off run, kept going after a failure so that every result is seen; RECORD=1 records it
SIGNOFF_JOBS ?= $(NUM_CORES)
# the top's two configurations run side by side
TOP_SIGNOFF_JOBS ?= 7
.PHONY: signoff-%
signoff-%:
	@mkdir -p build/status
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record); echo $$? > build/status/signoff_$*

# every level from a clean checkout to GDS, its views and the hand-off, sign-off at each level
# and its shift variant, then release 2.1's metal-only change on the top with its hand-off and
# sign-off, then the own scripts and the drop maps. The slice's two sign-off runs go beside the
# top's build, which needs only the slice's views and GDS, and the change starts once the top's
# sign-off has written the extraction that its pre-route timing reads. With RELEASE=1 the
# release bars follow on all six configurations, once their recorded runs have ended, beside
# the own scripts (a release compares its figures with the record, so it cannot be the
# recorded run itself; signoff refuses --release with --record).
#
# SLICE_CORES and TOP_CORES pin each level's thread count, since detailed routing depends on
# it: release 2.0 was built with 7 for the slice and 12 for the top.
SLICE_CORES ?= $(NUM_CORES)
TOP_CORES ?= $(NUM_CORES)
RELEASE_JOBS ?= 6
RELEASES = release-trc_slice release-trc_slice_shift release-trc_top release-trc_top_shift \
	release-trc_top_log_wrap_clear release-trc_top_log_wrap_clear_shift

.PHONY: signoff
signoff:
	$(MAKE) finish-trc_slice NUM_CORES=$(SLICE_CORES)
	$(MAKE) VIEWS_FROM=final views-trc_slice NUM_CORES=$(SLICE_CORES)
	@mkdir -p build/logs
	$(MAKE) signoff-trc_slice signoff-trc_slice_shift > build/logs/signoff_slice.log 2>&1 & slice=$$!; \
		$(MAKE) finish-trc_top NUM_CORES=$(TOP_CORES); top=$$?; wait $$slice; cat build/logs/signoff_slice.log; exit $$top
	$(MAKE) VIEWS_FROM=final views-trc_top NUM_CORES=$(TOP_CORES)
	$(MAKE) handoff
	$(MAKE) flow/trc_top/shift_power.toml
	$(MAKE) -j2 SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) signoff-trc_top signoff-trc_top_shift
	$(MAKE) VIEWS_FROM=final eco-log-wrap-clear image-log-wrap-clear NUM_CORES=$(TOP_CORES)
	$(MAKE) handoff-log-wrap-clear
	$(MAKE) -j2 SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) signoff-trc_top_log_wrap_clear signoff-trc_top_log_wrap_clear_shift
	$(if $(RELEASE),$(MAKE) -j2 $(RELEASES) > build/logs/release.log 2>&1 & release=$$!;) \
		$(MAKE) -k SCRIPTS_FROM=final TARGETS_FROM=final scan-shift-trc_slice scan-shift-trc_top \
		four-state four-state-netlist targets-trc_slice targets-trc_top flat-timing ir-maps lef-compare \
		scan-shift-log-wrap-clear four-state-log-wrap-clear old-flop-check timing-log-wrap-clear \
		> build/logs/scripts.log 2>&1; echo $$? > build/status/scripts; cat build/logs/scripts.log \
		$(if $(RELEASE),; wait $$release; cat build/logs/release.log)
	test "$$(cat build/status/scripts)" = 0
	for run in $(SIGNOFF_RUNS); do test "$$(cat build/status/signoff_$$run)" = 0 || exit 1; done
	$(if $(RELEASE),for run in $(SIGNOFF_RUNS); do test "$$(cat build/status/release_$$run)" = 0 || exit 1; done)

.PHONY: release-%
release-%:
	@mkdir -p build/status build/release
	signoff run signoff/$*.toml --release -j $(RELEASE_JOBS) --out build/release/$*; echo $$? > build/status/release_$*

# the hand-off LEFs against release 1.1's outline, pin names, shapes and pin order
.PHONY: lef-compare
lef-compare:
	status=0; for level in trc_slice trc_top; do \
		python3 scripts/handoff/lef_pins.py $(HANDOFF_DIR)/$$level/$$level.lef tests/cases/lef/$${level}_release_1.1.txt || status=1; \
	done; exit $$status

# hand-off views of each level from its final database in HANDOFF_BUILD, each read back by the
# tool that consumes it
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build

# the top's timing models take the slice from the slice's own hand-off views
HANDOFF_VARIABLES.trc_top = SLICE_VIEWS=$(abspath $(HANDOFF_DIR))/trc_slice
$(HANDOFF_DIR)/trc_top.done: $(HANDOFF_DIR)/trc_slice.done

.PHONY: handoff handoff-%
handoff: handoff-trc_slice handoff-trc_top

handoff-%: $(HANDOFF_DIR)/%.done
	cp sdc/$*_*.sdc $(HANDOFF_DIR)/$*/
	cp -p $(HANDOFF_BUILD)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds || rm -f $(HANDOFF_DIR)/$*/$*.gds
	env SPARES_DATABASE=$(HANDOFF_BUILD)/$*/final.odb SPARES_LIST=$(HANDOFF_DIR)/$*/$*_spares.csv \
		openroad -no_init -exit scripts/handoff/spares.tcl
	scripts/handoff/readback.sh $* $(HANDOFF_DIR) $(HANDOFF_BUILD)/$*/final.odb

# Each corner is written in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output. The second WORK_HOME overrides the one in orfs, so that
# no log lands in the level's build folder.
$(HANDOFF_DIR)/%.done: $(HANDOFF_BUILD)/%/final.odb sdc/%_func.sdc flow/lib/views.tcl
	for corner in slow fast typical; do \
		$(call orfs,$*) run WORK_HOME=$(abspath $(HANDOFF_DIR))/work/$* \
			RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner \
			VIEWS_CORNER=$$corner \
			VIEWS_DATABASE=$(abspath $<) \
			VIEWS_DIR=$(abspath $(HANDOFF_DIR))/$* \
			$(HANDOFF_VARIABLES.$*) || exit 1; \
	done
	rm -f $(HANDOFF_DIR)/$*/constraints_*.sdc
	touch $@
