# ECO rounds on the routed databases, between each level's final stage and what reads it

# ECO round on the routed slice
# The round writes 6_final again, so it reads a copy of the routed database and its
# extraction, taken after each run of slice-final. A new copy also clears the
# round's stamp, since a rerun of slice-final with unchanged inputs keeps its own.
# The GDS is written again too, and its cells take the slice's prefix as in slice-final.
# A second round on the first one's extracted wires sizes up drivers on the paths
# still short of setup, timed on those wires, and may move such paths' registers
# to earlier or later clock leaves (flow/common/eco.tcl); it repairs hold, not setup.
SLICE_ECO_INPUTS = $(SLICE_WORK)/final.stamp flow/common/eco.tcl flow/common/connect_supplies.tcl \
  flow/common/prefix_cells.py

.PHONY: slice-eco

slice-eco: slice-final
	@if [ ! -e $(SLICE_RESULTS)/6_routed.odb ] || [ $(SLICE_WORK)/final.stamp -nt $(SLICE_RESULTS)/6_routed.odb ]; then \
	  rm -f $(SLICE_WORK)/eco.stamp && \
	  cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_routed.spef && \
	  cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_routed.odb; \
	fi
	$(call slice_stage,eco,$(SLICE_ECO_INPUTS),\
	  ECO_DB=$(SLICE_RESULTS)/6_routed.odb ECO_SPEF=$(SLICE_RESULTS)/6_routed.spef $(SLICE_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_eco1.odb && \
	  cp $(SLICE_WORK)/objects/asap7/mce_slice/base/eco.spef $(SLICE_RESULTS)/6_eco1.spef && \
	  ECO_DB=$(SLICE_RESULTS)/6_eco1.odb ECO_SPEF=$(SLICE_RESULTS)/6_eco1.spef ECO_SKEW=1 ECO_SETUP_REPAIR=0 \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_skew && \
	  $(SLICE_ORFS) do-6_report do-gds && \
	  $(slice_prefix_cells))

# ECO round on the routed top
# The round writes 6_final again, so it reads a copy of the routed database and its
# extraction, taken after each run of top-final. A new copy also clears the round's
# stamp, since a rerun of top-final with unchanged inputs keeps its own.
# The second round, as the slice's, sizes drivers on extracted wires; the top has
# no clock leaves of the slice's kind, so no register moves.
# Setup repair at the top sizes cells and swaps their threshold only. Rebuffering
# stopped the round with RSZ-0074: it builds a net's buffer tree from the
# incremental global route, which reached one of the five pins of a routed net.
TOP_ECO_INPUTS = $(TOP_WORK)/final.stamp flow/common/eco.tcl flow/common/connect_supplies.tcl

.PHONY: top-eco

top-eco: top-final
	@if [ ! -e $(TOP_RESULTS)/6_routed.odb ] || [ $(TOP_WORK)/final.stamp -nt $(TOP_RESULTS)/6_routed.odb ]; then \
	  rm -f $(TOP_WORK)/eco.stamp && \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_routed.spef && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_routed.odb; \
	fi
	$(call top_stage,eco,$(TOP_ECO_INPUTS),\
	  ECO_DB=$(TOP_RESULTS)/6_routed.odb ECO_SPEF=$(TOP_RESULTS)/6_routed.spef \
	    ECO_SETUP_ARGS="-skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering" $(TOP_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_eco1.odb && \
	  cp $(TOP_WORK)/objects/asap7/mce_top/base/eco.spef $(TOP_RESULTS)/6_eco1.spef && \
	  ECO_DB=$(TOP_RESULTS)/6_eco1.odb ECO_SPEF=$(TOP_RESULTS)/6_eco1.spef ECO_SKEW=1 ECO_SETUP_REPAIR=0 \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_skew && \
	  $(TOP_ORFS) do-6_report do-gds)
