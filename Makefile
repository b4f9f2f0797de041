FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

WORK = $(CURDIR)/build/flow
STAMPS = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/galium_vdsp8/base
# The flow's make passes several steps to one call of itself (do-floorplan,
# do-finish), which a parallel make would run together, so each call is serial
# and each call here names one goal.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# STAGE INPUTS
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_canonicalize.tcl constraints/galium_vdsp8_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan_size.tcl flow/floorplan.tcl flow/ties.tcl flow/pins.tsv \
  flow/tracks.tcl flow/route_layers.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/layer_rc.tcl flow/global_place_post.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/ties_place.tcl flow/place_groups.tcl flow/place_repair.tcl \
  flow/global_connect.tcl
CTS_INPUTS = flow/config.mk flow/post_cts.tcl flow/place_groups.tcl flow/clock_branches.tcl constraints/galium_vdsp8_func.sdc
ROUTE_INPUTS = flow/config.mk flow/global_route.tcl flow/global_route_post.tcl
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/place_groups.tcl flow/clock_branches.tcl flow/layer_rc.tcl constraints/galium_vdsp8_func.sdc
FINAL_INPUTS = flow/config.mk

.PHONY: all synth floorplan place cts route eco final pins ci-flow check-floorplan early clean-flow FORCE
all: final

FORCE:

# A stage's .out stamp holds the hash of its results and keeps its date while
# they are unchanged, and each .in stamp hashes a stage's own files with the
# .out stamp before it. Make therefore redoes a stage only when the content of
# its inputs changes. The .done marker records that the stage has run.
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(STAMPS)/%.in: FORCE
	$(call content_stamp,$@,$(filter-out FORCE %.done,$^) $(patsubst %.done,%.out,$(filter %.done,$^)))

$(STAMPS)/synth.in: $(SYNTH_INPUTS)
$(STAMPS)/floorplan.in: $(FLOORPLAN_INPUTS) $(STAMPS)/synth.done
$(STAMPS)/place.in: $(PLACE_INPUTS) $(STAMPS)/floorplan.done
$(STAMPS)/cts.in: $(CTS_INPUTS) $(STAMPS)/place.done
$(STAMPS)/route.in: $(ROUTE_INPUTS) $(STAMPS)/cts.done
$(STAMPS)/eco.in: $(ECO_INPUTS) $(STAMPS)/route.done
$(STAMPS)/final.in: $(FINAL_INPUTS) $(STAMPS)/eco.done

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.in
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	$(call content_stamp,$(STAMPS)/synth.out,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc)
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.in
	$(ORFS) do-floorplan
	$(call content_stamp,$(STAMPS)/floorplan.out,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc)
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.in
	$(ORFS) do-place
	$(call content_stamp,$(STAMPS)/place.out,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.in
	$(ORFS) do-cts
	$(call content_stamp,$(STAMPS)/cts.out,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.in
	$(ORFS) do-route
	$(call content_stamp,$(STAMPS)/route.out,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc)
	touch $@

# The ECO repairs the routed database into the flow variant eco, where the
# flow's finish stage then runs.
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/galium_vdsp8/eco

$(STAMPS)/eco.done: $(STAMPS)/eco.in
	$(ORFS) FLOW_VARIANT=eco GALIUM_ROUTED_DB=$(RESULTS)/5_route.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call content_stamp,$(STAMPS)/eco.out,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.in
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds
	$(call content_stamp,$(STAMPS)/final.out,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds)
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

pins: flow/pins.tsv

flow/pins.tsv: flow/interfaces.tsv flow/pin_order.tcl
	tclsh flow/pin_order.tcl

# CHECKS
check-floorplan: place
	GALIUM_ROOT=$(CURDIR) GALIUM_RESULTS=$(RESULTS) openroad -no_init -no_splash -exit \
	  -threads $(NUM_CORES) scripts/check_floorplan.tcl

ci-flow: check-floorplan

early: place
	signoff run signoff/galium_vdsp8.toml --early $(RESULTS)/3_place.odb --out build/flow/early

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)

# SIGN-OFF
# The register file's synthesized area at the eight-thread RTL freeze, which
# its report holds the layout against.
REGFILE_ESTIMATE_UM2 = 227169
SIGNOFF_FULL = build/signoff/full
# Clock slew at every tree pin: sign-off's 150 ps at the typical corner, and
# the same drive at the slow one, where the kit's buffers and gate are 1.54
# times slower at equal load and input slew.
CLOCK_SLEW_LIMITS = typical=150,slow=230
CLOCK_SPEF_slow = slow_1p08V_125C
CLOCK_SPEF_fast = fast_1p32V_m40C
CLOCK_SPEF_typical = typ_1p20V_25C
OWN = build/own
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a
# change that moves them.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/galium_vdsp8.toml --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS) || status=1; \
	scripts/scan_shift_sim --work $(OWN)/scan $(ECO_RESULTS)/6_final.v || status=1; \
	scripts/xprop_sim --work $(OWN)/xprop $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.v || status=1; \
	scripts/check_targets --synthesized $(RESULTS)/1_synth.odb --floorplan $(RESULTS)/2_floorplan.odb \
	  --database $(ECO_RESULTS)/6_final.odb --gds $(ECO_RESULTS)/6_final.gds || status=1; \
	scripts/regfile_report --netlist $(RESULTS)/1_2_yosys.v --database $(ECO_RESULTS)/6_final.odb \
	  --spef $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_FULL)/parasitics/fast_1p32V_m40C.spef \
	  --estimate-um2 $(REGFILE_ESTIMATE_UM2) --work $(OWN)/regfile --output $(OWN)/regfile_report.rst || status=1; \
	scripts/clock_tree --database $(ECO_RESULTS)/6_final.odb \
	  $(foreach corner,slow fast typical,--spef-$(corner) $(SIGNOFF_FULL)/parasitics/$(CLOCK_SPEF_$(corner)).spef) \
	  --slew-limit-ps $(CLOCK_SLEW_LIMITS) --work $(OWN)/clock_tree --output $(OWN)/clock_tree.rst || status=1; \
	scripts/power_estimate --database $(ECO_RESULTS)/6_final.odb --spef $(SIGNOFF_FULL)/parasitics/$(CLOCK_SPEF_typical).spef \
	  --work $(OWN)/power --threads $(NUM_CORES) || status=1; \
	exit $$status

# Pictures of the latest layout for runs/, with the clock gates marked.
run-images: final
	openroad -python -no_splash -exit runs/layout_images.py $(ECO_RESULTS)/6_final.odb \
	  --mark-master 'sg13g2_slgcp_*' --layout runs/layout.png --density runs/density.png

# CONTINUOUS INTEGRATION
SIGNOFF_OUT = build/signoff
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci function model-test cases-check
# The function checks and the flow through placement share no files, so they
# run side by side and CI takes about as long as the longer of the two.
ci:
	$(MAKE) -j4 --output-sync=target model-test cases-check function ci-flow
	$(MAKE) early

function:
	signoff run signoff/galium_vdsp8.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

model-test:
	$(PYTHON_EXE) model/test_model.py

# The committed cases must be what the generator writes now.
cases-check:
	rm -rf build/cases
	$(PYTHON_EXE) model/make_cases.py --out build/cases
	diff -r -x README.rst build/cases tests/cases

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and SDC of the final database, read back
# by scripts/check_views. They take the sign-off parasitics, so they follow
# make signoff.
include flow/views.mk


# EARLIER RELEASES
# Releases 1.0 to 1.2 are six-thread blocks, built from their release commits
# in a worktree with its own build folder: fae965a builds releases 1.0 and 1.1
# (make releases there), 5f2cc31 builds and signs off release 1.2 (make
# signoff there). For example
#   make release-tree RELEASE_COMMIT=5f2cc31
#   make -C build/release-5f2cc31 signoff
RELEASE_COMMIT ?= 5f2cc31
RELEASE_TREE = build/release-$(RELEASE_COMMIT)

.PHONY: release-tree
$(RELEASE_TREE)/.git:
	rm -rf $(RELEASE_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT)

release-tree: $(RELEASE_TREE)/.git
