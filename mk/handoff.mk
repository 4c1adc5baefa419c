HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
pf_modes := func shift mbist
top_modes := func pf_off shift mbist

# timing models and abstract of the routed top, one session a corner, as for the partition
top_views_hash := $(call flow_hash,flow/lib/views.tcl flow/lib/clock_tree.tcl,$(top_final_hash))
$(top_stamps)/views.$(top_views_hash): | $(top_stamps)/final.$(top_final_hash)
	@rm -f $(top_stamps)/views.*
	@for corner in slow typical fast; do \
	  echo "flow: srq_top views $$corner"; \
	  FLOW_LEVEL=srq_top FLOW_OUT=$(FLOW_BUILD)/srq_top FLOW_SDC=$(top_sdc) FLOW_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit flow/lib/views.tcl > $(FLOW_BUILD)/srq_top/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/srq_top/logs/views_$$corner.log; echo "flow: srq_top views failed at $$corner"; exit 1; }; \
	done
	@touch $@

.PHONY: top-views handoff
top-views: $(top_stamps)/views.$(top_views_hash)

# views for chip integration: GDS, abstract, Liberty at three corners, netlists, parasitics,
# each mode's constraints and, for the top, the power intent
handoff: pf-gds pf-views top-gds top-views
	@for level in srq_pf srq_top; do \
	  dir=$(HANDOFF_DIR)/$$level; src=$(FLOW_BUILD)/$$level; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $$src/6_final.gds $$dir/$$level.gds; \
	  cp $$src/$$level.lef $$src/$${level}_slow.lib $$src/$${level}_typical.lib $$src/$${level}_fast.lib $$dir/; \
	  cp $$src/6_final.v $$dir/$$level.v; \
	  cp $$src/6_final_pg.v $$dir/$${level}_pg.v; \
	  cp $$src/6_final.spef $$dir/$$level.spef; \
	  for mode in $$(if [ $$level = srq_top ]; then echo $(top_modes); else echo $(pf_modes); fi); do \
	    FLOW_LEVEL=$$level FLOW_OUT=$$src HANDOFF_DIR=$$dir HANDOFF_MODE=$$mode \
	      $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl > $$src/logs/handoff_$$mode.log 2>&1 || \
	      { tail -n 20 $$src/logs/handoff_$$mode.log; exit 1; }; \
	  done; \
	done
	@cp constraints/srq_top.upf $(HANDOFF_DIR)/srq_top/srq_top.upf
	@ls -l $(HANDOFF_DIR)/*
