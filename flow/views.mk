# HAND-OFF VIEWS
# Defaults for use on its own. The Makefile's settings take precedence.
WORK ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ECO_RESULTS ?= $(WORK)/results/ihp-sg13g2/galium_vdsp8/eco
SIGNOFF_FULL ?= build/signoff/full

VIEWS ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_TOP = galium_vdsp8
VIEWS_DATABASE ?= $(ECO_RESULTS)/6_final.odb
VIEWS_PARASITICS ?= $(SIGNOFF_FULL)/parasitics
# The layout is the one written beside the database, so another release's
# views take its own GDS when VIEWS_DATABASE alone is set.
VIEWS_GDS = $(VIEWS_DATABASE:.odb=.gds)
VIEWS_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Cells come from the platform and SRAMs from the kit, as in the flow. The
# kit has no SRAM view at -40 C, so the fast corner pairs the cells' -40 C
# with the SRAMs' -55 C, as the flow and sign-off do.
VIEWS_CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
VIEWS_MACRO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACRO_CORNER_slow_1p08V_125C = slow_1p08V_125C
VIEWS_MACRO_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

VIEWS_FILES = $(VIEWS)/$(VIEWS_TOP).gds $(VIEWS)/$(VIEWS_TOP).lef \
  $(VIEWS)/$(VIEWS_TOP).v $(VIEWS)/$(VIEWS_TOP)_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_$(corner).lib $(VIEWS)/$(VIEWS_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(VIEWS_TOP)_$(mode).sdc)

.PHONY: views check-views
views: $(VIEWS_FILES)

# LAYOUT
$(VIEWS)/$(VIEWS_TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS)/$(VIEWS_TOP).lef $(VIEWS)/$(VIEWS_TOP).v $(VIEWS)/$(VIEWS_TOP)_pg.v &: $(VIEWS_DATABASE) flow/views_layout.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_LEF=$(VIEWS)/$(VIEWS_TOP).lef \
	  VIEWS_NETLIST=$(VIEWS)/$(VIEWS_TOP).v VIEWS_PG_NETLIST=$(VIEWS)/$(VIEWS_TOP)_pg.v \
	  $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# TIMING MODELS
# One session a corner: with both corners loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output.
$(VIEWS)/$(VIEWS_TOP)_%.lib: $(VIEWS_DATABASE) $(VIEWS_PARASITICS)/%.spef constraints/galium_vdsp8_func.sdc \
  flow/views_liberty.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef \
	  VIEWS_CELL_LIBERTY=$(call VIEWS_CELL_LIBERTY,$*) VIEWS_MACRO_LIBERTY=$(VIEWS_MACRO_LIBERTY) \
	  VIEWS_MACRO_CORNER=$(VIEWS_MACRO_CORNER_$*) VIEWS_SDC=constraints/galium_vdsp8_func.sdc \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_LIBERTY=$@ \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

# PARASITICS
# The sign-off extraction of the final database, copied as it was signed off.
$(VIEWS)/$(VIEWS_TOP)_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode is read as sign-off reads it, on the final database with both
# corners' parasitics, and written out whole, so that the port delays name
# the register that at_mean_arrival picks for both corners.
$(VIEWS)/$(VIEWS_TOP)_%.sdc: constraints/galium_vdsp8_%.sdc $(VIEWS_DATABASE) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef) flow/views_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_PARASITICS)/$(corner).spef \
	  VIEWS_CELL_LIBERTY_$(corner)=$(call VIEWS_CELL_LIBERTY,$(corner)) \
	  VIEWS_MACRO_CORNER_$(corner)=$(VIEWS_MACRO_CORNER_$(corner))) \
	  VIEWS_MACRO_LIBERTY=$(VIEWS_MACRO_LIBERTY) VIEWS_SDC=$< VIEWS_WRITTEN_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# READ-BACK CHECK
check-views: views
	FLOW_HOME=$(FLOW_HOME) scripts/check_views --views $(VIEWS) --database $(VIEWS_DATABASE) \
	  --work $(VIEWS_WORK)/check --threads $(NUM_CORES)
