FLOW_BUILD ?= build
OPENROAD ?= openroad
YOSYS ?= yosys

# The RTL's own SRQ_COUNT is synthesized unless the count is given on make's command line,
# because signoff proves the netlist against the RTL as written.
flow_srq_count := $(if $(filter command line,$(origin SRQ_COUNT)),$(SRQ_COUNT))

flow_rtl := $(sort $(wildcard rtl/*.sv))
flow_common := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/checks.tcl

# A stage's stamp is named by the hash of its inputs' content and of the stage before it,
# so a stage reruns when content changes and never because of file dates.
flow_hash = $(firstword $(shell (sha256sum $(1); echo '$(2)') | sha256sum))

# Kit files, the sign-off library that the constraints source and the tools' versions go into the
# first hash of every level, so that another kit or tool build reruns the flow.
flow_kit := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*.lib* $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/gds/*.gds \
  $(PLATFORM_DIR)/KLayout/asap7.ly?)) $(PLATFORM_DIR)/liberty_suppressions.tcl $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script /opt/signoff/sdc.tcl
flow_tools := $(shell ($(YOSYS) -V; $(OPENROAD) -version; klayout -v) 2>/dev/null)
flow_kit_hash := $(call flow_hash,$(flow_kit),$(flow_tools))

# A stamp keeps the sha256 of each file that its stage wrote in the level's folder, the appended
# tables aside, and no stage starts while a file of its level's stamps, or of a level it reads, has
# changed. A stage run by hand or a stamp renamed would otherwise leave results that no hash names.
# Stamps written before they kept sums are empty and are not checked.
flow_reads.srq_top := srq_pf
flow_check = for level in $(1) $(flow_reads.$(1)); do \
	  for stamp in $(FLOW_BUILD)/$$level/stamps/*; do \
	    [ -s $$stamp ] || continue; \
	    (cd $(FLOW_BUILD)/$$level && sha256sum --check --quiet stamps/$$(basename $$stamp)) || \
	      { echo "flow: results of $$stamp changed after it was written; remove it and the stamps of the stages after it to run them again"; exit 1; }; \
	  done; \
	done
flow_seal = (cd $(FLOW_BUILD)/$(1) && find . -maxdepth 1 -type f -newer stamps/$(notdir $(2)).start ! -name '*.csv' | \
	  sort | xargs -r sha256sum) > $(2).sums && mv $(2).sums $(2) && rm -f $(2).start

# run one stage: level, stage, tool command, script, sdc, stages whose stamps it outdates
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)/stamps $(FLOW_BUILD)/$(1)/logs
	@rm -f $(foreach stage,$(6),$(FLOW_BUILD)/$(1)/stamps/$(stage).*)
	@$(call flow_check,$(1))
	@touch $@.start
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_SDC=$(5) SRQ_COUNT=$(flow_srq_count) \
	  $(3) $(4) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -n 40 $(FLOW_BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed, log in $(FLOW_BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	echo "$(2),$$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/$(1)/times.csv
	@$(call flow_seal,$(1),$@)
endef

# level, short name, stages after synthesis, the floorplan's extra hash input and prerequisite, the
# stream's prerequisite and extra hash input, and the clock tree's extra script
define flow_level
$(2)_sdc := constraints/$(1)/flow.sdc
$(2)_sdc_files := $$(sort $$(wildcard constraints/$(1)/*.sdc))
$(2)_rtl := $$(if $$(wildcard flow/$(1)/sources.txt),flow/$(1)/sources.txt $$(shell grep -v '^#' flow/$(1)/sources.txt),$$(flow_rtl))
$(2)_synth_hash := $$(call flow_hash,$$($(2)_rtl) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl,count=$(flow_srq_count) kit=$(flow_kit_hash))
$(2)_floorplan_hash := $$(call flow_hash,$$(flow_common) $$(sort $$($(2)_sdc_files) $$($(2)_sdc)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl,$$($(2)_synth_hash) $(4))
$(2)_pdn_hash := $$(call flow_hash,flow/lib/pdn.tcl flow/lib/rails.tcl,$$($(2)_floorplan_hash))
$(2)_scan_hash := $$(call flow_hash,flow/lib/scan.tcl,$$($(2)_pdn_hash))
$(2)_gpl_hash := $$(call flow_hash,flow/lib/place_global.tcl flow/lib/port_registers.tcl flow/lib/stitch.tcl flow/lib/report.tcl flow/lib/image.py,$$($(2)_scan_hash))
$(2)_place_hash := $$(call flow_hash,flow/lib/place_detail.tcl,$$($(2)_gpl_hash))
$(2)_cts_hash := $$(call flow_hash,flow/lib/cts.tcl flow/lib/repair_constraints.tcl flow/lib/clock_tree.tcl flow/lib/designed_tree.tcl $(8) flow/lib/report_corners.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl,$$($(2)_place_hash))
$(2)_grt_hash := $$(call flow_hash,flow/lib/grt.tcl flow/lib/routing.tcl $$(wildcard flow/$(1)/routing.tcl),$$($(2)_cts_hash))
$(2)_route_hash := $$(call flow_hash,flow/lib/route.tcl,$$($(2)_grt_hash))
$(2)_eco_hash := $$(call flow_hash,flow/lib/eco_route.tcl flow/lib/eco_route.sh flow/lib/leaf_split.tcl,$$($(2)_route_hash))
$(2)_final_hash := $$(call flow_hash,flow/lib/final.tcl,$$($(2)_eco_hash))
$(2)_gds_hash := $$(call flow_hash,flow/lib/gds.tcl flow/lib/stream.py flow/lib/picture.py,$$($(2)_final_hash) $(7))
$(2)_stamps := $(FLOW_BUILD)/$(1)/stamps

$$($(2)_stamps)/synth.$$($(2)_synth_hash):
	$$(call flow_run,$(1),synth,$(YOSYS) -c,flow/lib/synth.tcl,,synth $(3))

$$($(2)_stamps)/floorplan.$$($(2)_floorplan_hash): | $$($(2)_stamps)/synth.$$($(2)_synth_hash) $(5)
	$$(call flow_run,$(1),floorplan,$(OPENROAD) -no_init -exit,flow/lib/floorplan.tcl,$$($(2)_sdc),$(3))

$$($(2)_stamps)/pdn.$$($(2)_pdn_hash): | $$($(2)_stamps)/floorplan.$$($(2)_floorplan_hash)
	$$(call flow_run,$(1),pdn,$(OPENROAD) -no_init -exit,flow/lib/pdn.tcl,$$($(2)_sdc),$$(wordlist 2,99,$(3)))

$$($(2)_stamps)/scan.$$($(2)_scan_hash): | $$($(2)_stamps)/pdn.$$($(2)_pdn_hash)
	$$(call flow_run,$(1),scan,$(OPENROAD) -no_init -exit,flow/lib/scan.tcl,$$($(2)_sdc),$$(wordlist 3,99,$(3)))

$$($(2)_stamps)/gpl.$$($(2)_gpl_hash): | $$($(2)_stamps)/scan.$$($(2)_scan_hash)
	$$(call flow_run,$(1),gpl,$(OPENROAD) -no_init -exit,flow/lib/place_global.tcl,$$($(2)_sdc),$$(wordlist 4,99,$(3)))

$$($(2)_stamps)/place.$$($(2)_place_hash): | $$($(2)_stamps)/gpl.$$($(2)_gpl_hash)
	$$(call flow_run,$(1),place,$(OPENROAD) -no_init -exit,flow/lib/place_detail.tcl,$$($(2)_sdc),$$(wordlist 5,99,$(3)))

$$($(2)_stamps)/cts.$$($(2)_cts_hash): | $$($(2)_stamps)/place.$$($(2)_place_hash)
	$$(call flow_run,$(1),cts,$(OPENROAD) -no_init -exit,flow/lib/cts.tcl,$$($(2)_sdc),$$(wordlist 6,99,$(3)))

$$($(2)_stamps)/grt.$$($(2)_grt_hash): | $$($(2)_stamps)/cts.$$($(2)_cts_hash)
	$$(call flow_run,$(1),grt,$(OPENROAD) -no_init -exit,flow/lib/grt.tcl,$$($(2)_sdc),$$(wordlist 7,99,$(3)))

$$($(2)_stamps)/route.$$($(2)_route_hash): | $$($(2)_stamps)/grt.$$($(2)_grt_hash)
	$$(call flow_run,$(1),route,$(OPENROAD) -no_init -exit,flow/lib/route.tcl,$$($(2)_sdc),$$(wordlist 8,99,$(3)))

$$($(2)_stamps)/eco.$$($(2)_eco_hash): | $$($(2)_stamps)/route.$$($(2)_route_hash)
	$$(call flow_run,$(1),eco,OPENROAD=$(OPENROAD) bash flow/lib/eco_route.sh,flow/lib/eco_route.tcl,$$($(2)_sdc),$$(wordlist 9,99,$(3)))

$$($(2)_stamps)/final.$$($(2)_final_hash): | $$($(2)_stamps)/eco.$$($(2)_eco_hash)
	$$(call flow_run,$(1),final,$(OPENROAD) -no_init -exit,flow/lib/final.tcl,$$($(2)_sdc),$$(wordlist 10,99,$(3)))

$$($(2)_stamps)/gds.$$($(2)_gds_hash): | $$($(2)_stamps)/final.$$($(2)_final_hash) $(6)
	$$(call flow_run,$(1),gds,$(OPENROAD) -no_init -exit,flow/lib/gds.tcl,,gds)

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-scan $(2)-gpl $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-gds
$(2)-synth: $$($(2)_stamps)/synth.$$($(2)_synth_hash)
$(2)-floorplan: $$($(2)_stamps)/floorplan.$$($(2)_floorplan_hash)
$(2)-pdn: $$($(2)_stamps)/pdn.$$($(2)_pdn_hash)
$(2)-scan: $$($(2)_stamps)/scan.$$($(2)_scan_hash)
$(2)-gpl: $$($(2)_stamps)/gpl.$$($(2)_gpl_hash)
$(2)-place: $$($(2)_stamps)/place.$$($(2)_place_hash)
$(2)-cts: $$($(2)_stamps)/cts.$$($(2)_cts_hash)
$(2)-grt: $$($(2)_stamps)/grt.$$($(2)_grt_hash)
$(2)-route: $$($(2)_stamps)/route.$$($(2)_route_hash)
$(2)-eco: $$($(2)_stamps)/eco.$$($(2)_eco_hash)
$(2)-final: $$($(2)_stamps)/final.$$($(2)_final_hash)
$(2)-gds: $$($(2)_stamps)/gds.$$($(2)_gds_hash)
endef

flow_later_stages := floorplan pdn scan gpl place cts grt route eco final gds

# the partition first; its views from the routed database stand for it at the top
$(eval $(call flow_level,srq_pf,pf,$(flow_later_stages) views,,,))

# timing models of the routed partition, one session a corner, and its abstract
pf_views_hash := $(call flow_hash,flow/lib/views.tcl flow/lib/clock_tree.tcl,$(pf_final_hash))
$(pf_stamps)/views.$(pf_views_hash): | $(pf_stamps)/final.$(pf_final_hash)
	@rm -f $(pf_stamps)/views.*
	@$(call flow_check,srq_pf)
	@touch $@.start
	@for corner in slow typical fast; do \
	  echo "flow: srq_pf views $$corner"; \
	  start=$$(date +%s); \
	  FLOW_LEVEL=srq_pf FLOW_OUT=$(FLOW_BUILD)/srq_pf FLOW_SDC=$(pf_sdc) FLOW_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit flow/lib/views.tcl > $(FLOW_BUILD)/srq_pf/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/srq_pf/logs/views_$$corner.log; echo "flow: srq_pf views failed at $$corner"; exit 1; }; \
	  echo "views_$$corner,$$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/srq_pf/times.csv; \
	done
	@$(call flow_seal,srq_pf,$@)

.PHONY: pf-views
pf-views: $(pf_stamps)/views.$(pf_views_hash)

$(eval $(call flow_level,srq_top,top,$(flow_later_stages),$(pf_views_hash),$(pf_stamps)/views.$(pf_views_hash),$(pf_stamps)/gds.$(pf_gds_hash),$(pf_gds_hash),flow/lib/block_clock.tcl))

# cells, flops, area and slvt share by unit from each level's synthesized netlist
.PHONY: synth-counts
synth-counts: | $(pf_stamps)/synth.$(pf_synth_hash) $(top_stamps)/synth.$(top_synth_hash) $(pf_stamps)/views.$(pf_views_hash)
	FLOW_LEVEL=srq_pf FLOW_OUT=$(FLOW_BUILD)/srq_pf SRQ_COUNT=$(flow_srq_count) $(OPENROAD) -no_init -exit flow/lib/count.tcl > $(FLOW_BUILD)/srq_pf/logs/counts.log 2>&1
	FLOW_LEVEL=srq_top FLOW_OUT=$(FLOW_BUILD)/srq_top SRQ_COUNT=$(flow_srq_count) $(OPENROAD) -no_init -exit flow/lib/count.tcl > $(FLOW_BUILD)/srq_top/logs/counts.log 2>&1
	@cat $(FLOW_BUILD)/srq_pf/synth_counts.csv $(FLOW_BUILD)/srq_top/synth_counts.csv

# index file alone at the slow corner, with the grant budget on its request inputs
index_synth_hash := $(call flow_hash,$(flow_rtl) flow/lib/synth.tcl flow/lib/platform.tcl flow/index_file/setup.tcl,count=$(flow_srq_count) kit=$(flow_kit_hash))
index_timing_hash := $(call flow_hash,flow/index_file/timing.tcl flow/index_file/grant.sdc,$(index_synth_hash))
$(FLOW_BUILD)/index_file/stamps/synth.$(index_synth_hash):
	$(call flow_run,index_file,synth,$(YOSYS) -c,flow/lib/synth.tcl,,synth timing)

$(FLOW_BUILD)/index_file/stamps/timing.$(index_timing_hash): | $(FLOW_BUILD)/index_file/stamps/synth.$(index_synth_hash)
	$(call flow_run,index_file,timing,$(OPENROAD) -no_init -exit,flow/index_file/timing.tcl,flow/index_file/grant.sdc,timing)
	@grep "worst slack" $(FLOW_BUILD)/index_file/logs/timing.log

.PHONY: index-file-synth
index-file-synth: $(FLOW_BUILD)/index_file/stamps/timing.$(index_timing_hash)

# floorplan and scan targets on both placed levels, and the check seen to fail on planted faults
.PHONY: check-floorplan check-floorplan-mutants
check-floorplan: $(pf_stamps)/place.$(pf_place_hash) $(top_stamps)/place.$(top_place_hash)
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -exit flow/check_targets.tcl

check-floorplan-mutants: $(pf_stamps)/place.$(pf_place_hash) $(top_stamps)/place.$(top_place_hash)
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -exit flow/check_mutants.tcl
	@for mutant in ram_orientation pin_side; do \
	  if FLOW_BUILD=$(FLOW_BUILD) FLOW_MUTANT=$$mutant $(OPENROAD) -no_init -exit flow/check_targets.tcl \
	      > $(FLOW_BUILD)/check/$$mutant.log 2>&1; then \
	    echo "check-floorplan passed the $$mutant mutant"; exit 1; \
	  else \
	    echo "check-floorplan failed the $$mutant mutant, as it must:"; grep -m 3 FAIL $(FLOW_BUILD)/check/$$mutant.log; \
	  fi; \
	done

# continuous integration: the partition through global placement
.PHONY: ci-flow flow-all
ci-flow: pf-gpl

flow-all: pf-gds pf-views top-gds check-floorplan
