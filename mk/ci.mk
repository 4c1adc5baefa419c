# continuous integration: the partition through detailed placement, its views from that database,
# the top's synthesis and floorplan on them, and the floorplan and scan targets on both

CI_OPENROAD := openroad -no_init -exit

# The placed partition's views and the top's floorplan on them go to a folder of their own. In the
# flow's folders they replaced the routed partition's views and the top's floorplan, which the top's
# later stages and sign-off read, and no stamp changed with them.
ci_flow := build/ci/flow

.PHONY: ci-pf-views ci-top-floorplan ci-check-floorplan ci-check-floorplan-faults

ci-pf-views:
	mkdir -p $(ci_flow)/srq_pf/logs
	cp build/srq_pf/synth_area.txt $(ci_flow)/srq_pf/
	FLOW_LEVEL=srq_pf FLOW_OUT=$(ci_flow)/srq_pf FLOW_SDC=constraints/srq_pf/flow.sdc ABSTRACT_DB=build/srq_pf/5_2_place.odb \
	  $(CI_OPENROAD) flow/lib/abstract.tcl > $(ci_flow)/srq_pf/logs/views.log 2>&1 || { tail -n 30 $(ci_flow)/srq_pf/logs/views.log; exit 1; }

ci-top-floorplan: ci-pf-views
	mkdir -p $(ci_flow)/srq_top/logs
	cp build/srq_top/synth.v $(ci_flow)/srq_top/
	FLOW_LEVEL=srq_top FLOW_OUT=$(ci_flow)/srq_top FLOW_SDC=constraints/srq_top/flow.sdc \
	  $(CI_OPENROAD) flow/lib/floorplan.tcl > $(ci_flow)/srq_top/logs/floorplan.log 2>&1 || { tail -n 30 $(ci_flow)/srq_top/logs/floorplan.log; exit 1; }

ci-check-floorplan:
	CHECK_PF_DB=build/srq_pf/5_2_place.odb CHECK_TOP_DB=$(ci_flow)/srq_top/2_floorplan.odb FLOW_BUILD=build \
	  $(CI_OPENROAD) flow/check_targets.tcl

ci-check-floorplan-faults:
	mkdir -p build/check
	CHECK_PF_DB=build/srq_pf/5_2_place.odb CHECK_TOP_DB=$(ci_flow)/srq_top/2_floorplan.odb FLOW_BUILD=build \
	  $(CI_OPENROAD) flow/check_mutants.tcl
	@for fault in ram_orientation pin_side; do \
	  if CHECK_PF_DB=build/srq_pf/5_2_place.odb CHECK_TOP_DB=$(ci_flow)/srq_top/2_floorplan.odb FLOW_BUILD=build FLOW_MUTANT=$$fault \
	      $(CI_OPENROAD) flow/check_targets.tcl > build/check/$$fault.log 2>&1; then \
	    echo "the floorplan check passed the planted $$fault fault"; exit 1; \
	  else \
	    echo "the floorplan check failed the planted $$fault fault, as it must:"; grep -m 3 FAIL build/check/$$fault.log; \
	  fi; \
	done
