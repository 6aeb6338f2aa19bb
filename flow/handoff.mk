# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_COMMITTED ?= handoff

# The views are taken from the final databases as they stand, and make handoff
# never starts the flow itself, so that a hand-off can't rebuild a level by
# accident. The run names go into the first line of each committed view, and
# must be set again when the databases come from other runs (runs/runs.rst).
HANDOFF_SLICE_WORK ?= $(SLICE_WORK)
HANDOFF_SLICE_RESULTS ?= $(HANDOFF_SLICE_WORK)/results/asap7/mce_slice/base
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_SLICE_RUN ?= slice-route-15
HANDOFF_TOP_RUN ?= top-route-10

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = mce_slice mce_top

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level), \
  .gds .lef .v _pg.v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)))
HANDOFF_TEXT_VIEWS = $(filter %.lef %.lib %.sdc,$(HANDOFF_VIEWS))

# The flow names its corners slow, typ and fast.
handoff_flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typ))

# First line of a text view: the comment marks around it, then the source file.
handoff_run = $(if $(filter mce_slice%,$(notdir $@)),$(HANDOFF_SLICE_RUN),$(HANDOFF_TOP_RUN) on $(HANDOFF_SLICE_RUN))
define handoff_with_header
	@mkdir -p $(@D)
	{ echo "$(1) $(notdir $@), written by make handoff from run $(handoff_run)$(if $(2), $(2))"; cat $(3); } > $@.part
	mv $@.part $@
endef

HANDOFF_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mce_slice/config.mk WORK_HOME=$(HANDOFF_WORK)/mce_slice NUM_CORES=4
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mce_top/config.mk WORK_HOME=$(HANDOFF_WORK)/mce_top \
  SLICE_RESULTS=$(CURDIR)/$(HANDOFF_SLICE_RESULTS) NUM_CORES=4

# Typical Liberty, which the flows' corners leave out
handoff_tc_libs = $$(make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mce_slice/config.mk print-TC_NLDM_LIB_FILES | sed 's/^TC_NLDM_LIB_FILES: //')
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_slice_typ_libs = TYP_LIB_FILES="$(handoff_tc_libs) \
  $(addprefix $(HANDOFF_LIB_DIR)/,fakeram7_64x256.lib fakeram7_256x34.lib fakeram_32x46.lib)"
handoff_top_typ_libs = TYP_LIB_FILES="$(handoff_tc_libs) $(HANDOFF_LIB_DIR)/fakeram7_256x32.lib \
  $(CURDIR)/$(HANDOFF_SLICE_RESULTS)/mce_slice_typ.lib"

HANDOFF_SLICE_VIEWS = $(addprefix $(HANDOFF_SLICE_RESULTS)/,mce_slice.lef mce_slice_slow.lib \
  mce_slice_typ.lib mce_slice_fast.lib)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# scripts/handoff_repeat.sh runs the writers through another script
HANDOFF_CONSTRAINTS_SCRIPT ?= $(CURDIR)/flow/common/write_constraints.tcl
HANDOFF_ABSTRACT_SCRIPT ?= $(CURDIR)/flow/common/write_abstract.tcl

.PHONY: handoff handoff-commit

handoff: $(HANDOFF_VIEWS)
	@echo "hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "  %-22s %12d\n", $$9, $$5 }'

# The committed copies of the text views are replaced as a whole.
handoff-commit: $(HANDOFF_TEXT_VIEWS)
	mkdir -p $(HANDOFF_COMMITTED)
	rm -f $(HANDOFF_COMMITTED)/*.lef $(HANDOFF_COMMITTED)/*.lib $(HANDOFF_COMMITTED)/*.sdc
	cp $(HANDOFF_TEXT_VIEWS) $(HANDOFF_COMMITTED)/

# GDS
# The top's GDS already holds the slice's, merged by the flow.
$(HANDOFF_DIR)/mce_slice.gds: $(HANDOFF_SLICE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mce_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds flow/common/check_merged_gds.py
	@mkdir -p $(@D)
	klayout -b -r flow/common/check_merged_gds.py -rd gds=$< -rd block=mce_slice -rd count=8
	cp $< $@

# slice LEF and Liberty
# slice-views wrote them from the routed slice, one corner a session. slice-abstract
# and slice-typ-view write the placed slice's views to the same files and remove
# the stamp.
handoff_slice_views_routed = @test -f $(HANDOFF_SLICE_WORK)/views.stamp || \
  { echo "handoff: the slice's views are not those of its routed database (make slice-views)"; exit 1; }

$(HANDOFF_DIR)/mce_slice.lef: $(HANDOFF_SLICE_VIEWS)
	$(handoff_slice_views_routed)
	$(call handoff_with_header,#,,$(HANDOFF_SLICE_RESULTS)/mce_slice.lef)

$(HANDOFF_DIR)/mce_slice_%.lib: $(HANDOFF_SLICE_VIEWS)
	$(handoff_slice_views_routed)
	$(call handoff_with_header,/*,*/,$(HANDOFF_SLICE_RESULTS)/mce_slice_$(call handoff_flow_corner,$*).lib)

# top LEF and Liberty
# Written like the slice's, from the functional constraints without the clock pins'
# driver, one corner a session. Each corner has a work folder of its own, because
# every session also writes the LEF.
$(HANDOFF_WORK)/mce_top_view.sdc: constraints/mce_top/func.sdc
	@mkdir -p $(@D)
	@grep -q 'set_driving_cell .*\[get_ports {clk pclk}\]' $< || \
	  { echo "handoff: no driver of the clock pins found in $<"; exit 1; }
	sed '/set_driving_cell .*\[get_ports {clk pclk}\]/d' $< > $@

$(HANDOFF_DIR)/mce_top_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef \
  $(HANDOFF_SLICE_VIEWS) $(HANDOFF_WORK)/mce_top_view.sdc flow/common/write_abstract.tcl
	ABSTRACT_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb ABSTRACT_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  ABSTRACT_SDC=$(HANDOFF_WORK)/mce_top_view.sdc \
	  $(HANDOFF_TOP_ORFS) run FLOW_VARIANT=$* CORNERS=$(call handoff_flow_corner,$*) \
	  RUN_SCRIPT=$(HANDOFF_ABSTRACT_SCRIPT) RUN_LOG_NAME_STEM=abstract \
	  $(if $(filter TT,$*),$(handoff_top_typ_libs)) > $(HANDOFF_WORK)/mce_top_$*.lib.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/mce_top_$*.lib.log; exit 1; }
	$(call handoff_with_header,/*,*/,$(HANDOFF_WORK)/mce_top/results/asap7/mce_top/$*/mce_top_$(call handoff_flow_corner,$*).lib)

$(HANDOFF_DIR)/mce_top.lef: $(HANDOFF_DIR)/mce_top_SS.lib
	$(call handoff_with_header,#,,$(HANDOFF_WORK)/mce_top/results/asap7/mce_top/SS/mce_top.lef)

# constraints
# Each mode's SDC is read as sign-off reads it, on the routed database with the
# clock tree built, and written out as the timer holds it. The port budgets then
# count from one register's clock pin, which the SDC picks nearest the mean clock
# arrival. All three corners are loaded, so that the pin suits each of them.
$(HANDOFF_DIR)/mce_slice_%.sdc: constraints/mce_slice/%.sdc constraints/mce_slice/port_budgets.tcl \
  $(HANDOFF_SLICE_RESULTS)/6_final.odb $(HANDOFF_SLICE_RESULTS)/6_final.spef flow/common/write_constraints.tcl
	@mkdir -p $(HANDOFF_WORK)
	CONSTRAINTS_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb CONSTRAINTS_SPEF=$(HANDOFF_SLICE_RESULTS)/6_final.spef \
	  CONSTRAINTS_SDC=$< CONSTRAINTS_OUT=$(HANDOFF_WORK)/mce_slice_$*.sdc \
	  $(HANDOFF_SLICE_ORFS) run CORNERS="slow typ fast" $(handoff_slice_typ_libs) \
	  RUN_SCRIPT=$(HANDOFF_CONSTRAINTS_SCRIPT) RUN_LOG_NAME_STEM=constraints_$* \
	  > $(HANDOFF_WORK)/mce_slice_$*.sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/mce_slice_$*.sdc.log; exit 1; }
	@grep '^constraints:' $(HANDOFF_WORK)/mce_slice_$*.sdc.log
	$(call handoff_with_header,#,,$(HANDOFF_WORK)/mce_slice_$*.sdc)

$(HANDOFF_DIR)/mce_top_%.sdc: constraints/mce_top/%.sdc constraints/mce_top/crossings.tcl $(HANDOFF_SLICE_VIEWS) \
  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef flow/common/write_constraints.tcl
	@mkdir -p $(HANDOFF_WORK)
	CONSTRAINTS_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb CONSTRAINTS_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  CONSTRAINTS_SDC=$< CONSTRAINTS_OUT=$(HANDOFF_WORK)/mce_top_$*.sdc \
	  $(HANDOFF_TOP_ORFS) run CORNERS="slow typ fast" $(handoff_top_typ_libs) \
	  RUN_SCRIPT=$(HANDOFF_CONSTRAINTS_SCRIPT) RUN_LOG_NAME_STEM=constraints_$* \
	  > $(HANDOFF_WORK)/mce_top_$*.sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/mce_top_$*.sdc.log; exit 1; }
	@grep '^constraints:' $(HANDOFF_WORK)/mce_top_$*.sdc.log
	$(call handoff_with_header,#,,$(HANDOFF_WORK)/mce_top_$*.sdc)

# netlists
# The flow's final netlist leaves out the cells without signal pins (taps, decaps
# and fillers). The netlist with supply pins keeps every instance of the layout.
$(HANDOFF_DIR)/mce_slice.v: $(HANDOFF_SLICE_RESULTS)/6_final.v
$(HANDOFF_DIR)/mce_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v
$(HANDOFF_DIR)/mce_slice.v $(HANDOFF_DIR)/mce_top.v:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mce_slice_pg.v: $(HANDOFF_SLICE_RESULTS)/6_final.odb
$(HANDOFF_DIR)/mce_top_pg.v: $(HANDOFF_TOP_RESULTS)/6_final.odb
$(HANDOFF_DIR)/mce_slice_pg.v $(HANDOFF_DIR)/mce_top_pg.v: flow/common/write_pg_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	NETLIST_DB=$(filter %.odb,$^) NETLIST_OUT=$@ $(HANDOFF_OPENROAD) flow/common/write_pg_netlist.tcl \
	  > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(notdir $@).log; exit 1; }

# parasitics
# ASAP7 ships one set of extraction rules, so sign-off reads the same extraction at
# SS, TT and FF, and it equals the flow's own. The three names are links to one file.
$(HANDOFF_DIR)/mce_slice_SS.spef: $(HANDOFF_SLICE_RESULTS)/6_final.spef
$(HANDOFF_DIR)/mce_top_SS.spef: $(HANDOFF_TOP_RESULTS)/6_final.spef
$(HANDOFF_DIR)/mce_slice_SS.spef $(HANDOFF_DIR)/mce_top_SS.spef:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mce_slice_TT.spef $(HANDOFF_DIR)/mce_slice_FF.spef: $(HANDOFF_DIR)/mce_slice_SS.spef
$(HANDOFF_DIR)/mce_top_TT.spef $(HANDOFF_DIR)/mce_top_FF.spef: $(HANDOFF_DIR)/mce_top_SS.spef
$(addprefix $(HANDOFF_DIR)/,mce_slice_TT.spef mce_slice_FF.spef mce_top_TT.spef mce_top_FF.spef):
	ln -f $< $@

# README picture
# The slices' cells and SRAMs are drawn from the slice's database at each placement
# in the top.
LEVELS_PICTURE ?= runs/pictures/mce_top_levels.png

.PHONY: levels-picture

levels-picture:
	@mkdir -p $(HANDOFF_WORK)/picture
	PICTURE_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb PICTURE_DUMP=$(HANDOFF_WORK)/picture/mce_slice.txt \
	  $(HANDOFF_OPENROAD) scripts/levels_dump.tcl > $(HANDOFF_WORK)/picture/mce_slice.log 2>&1
	PICTURE_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb PICTURE_DUMP=$(HANDOFF_WORK)/picture/mce_top.txt \
	  $(HANDOFF_OPENROAD) scripts/levels_dump.tcl > $(HANDOFF_WORK)/picture/mce_top.log 2>&1
	klayout -zz -r scripts/levels_picture.py -rd top=$(HANDOFF_WORK)/picture/mce_top.txt \
	  -rd block=$(HANDOFF_WORK)/picture/mce_slice.txt -rd out=$(LEVELS_PICTURE) -rd width=800
