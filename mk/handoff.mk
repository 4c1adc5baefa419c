HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_SRC ?= $(FLOW_BUILD)
HANDOFF_READBACK ?= $(HANDOFF_DIR)/readback
HANDOFF_JOBS ?= 4
HANDOFF_TIMEOUT ?= 1800
PYTHON_EXE ?= python3
STA ?= sta
pf_modes := func shift mbist
top_modes := func pf_off shift mbist
handoff_levels := srq_pf srq_top
handoff_corners := slow typical fast
handoff_modes.srq_pf := $(pf_modes)
handoff_modes.srq_top := $(top_modes)
handoff_supplies.srq_pf := VDD_PF=power VSS=ground
handoff_supplies.srq_top := VDD=power VDD_PF=power VSS=ground

# timing models and abstract of the routed top, one session a corner, as for the partition
top_views_hash := $(call flow_hash,flow/lib/views.tcl flow/lib/clock_tree.tcl,$(top_final_hash))
$(top_stamps)/views.$(top_views_hash): | $(top_stamps)/final.$(top_final_hash)
	@rm -f $(top_stamps)/views.*
	@$(call flow_check,srq_top)
	@touch $@.start
	@for corner in slow typical fast; do \
	  echo "flow: srq_top views $$corner"; \
	  FLOW_LEVEL=srq_top FLOW_OUT=$(FLOW_BUILD)/srq_top FLOW_SDC=$(top_sdc) FLOW_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit flow/lib/views.tcl > $(FLOW_BUILD)/srq_top/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/srq_top/logs/views_$$corner.log; echo "flow: srq_top views failed at $$corner"; exit 1; }; \
	done
	@$(call flow_seal,srq_top,$@)

.PHONY: top-views handoff handoff-views handoff-readback handoff-readback-fault layout-picture layout-picture-fault
top-views: $(top_stamps)/views.$(top_views_hash)

# views for chip integration from the final databases of both levels
handoff: pf-gds pf-views top-gds top-views
	@$(MAKE) --no-print-directory handoff-views HANDOFF_SRC=$(FLOW_BUILD)

# The views of HANDOFF_SRC/srq_pf and HANDOFF_SRC/srq_top, which may be any folder of final results.
# The top's GDS already holds the partition's, merged by the flow's stream step.
handoff-views:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@for level in $(handoff_levels); do \
	  src=$(HANDOFF_SRC)/$$level; dir=$(HANDOFF_DIR)/$$level; mkdir -p $$dir; \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final_pg.v $$level.lef $(foreach corner,$(handoff_corners),$${level}_$(corner).lib); do \
	    [ -s $$src/$$file ] || { echo "handoff: $$src/$$file is missing or empty"; exit 1; }; \
	  done; \
	  cp $$src/6_final.gds $$dir/$$level.gds; \
	  cp $$src/$$level.lef $$dir/$$level.lef; \
	  cp $$src/6_final.v $$dir/$$level.v; \
	  cp $$src/6_final_pg.v $$dir/$${level}_pg.v; \
	done
	@$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),\
	  $(PYTHON3) scripts/handoff/liberty_supplies.py $(HANDOFF_SRC)/$(level)/$(level)_$(corner).lib \
	    $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib $(addprefix --supply ,$(handoff_supplies.$(level))) &&)) true
	@cp constraints/srq_top.upf $(HANDOFF_DIR)/srq_top/srq_top.upf
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) \
	  $(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
	    $(foreach mode,$(handoff_modes.$(level)),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
	@cd $(HANDOFF_DIR) && find $(handoff_levels) -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: views of $(HANDOFF_SRC) in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(handoff_levels)

# Parasitics of each corner and each mode's constraints, one session each on one thread. A mode's
# constraints take their reference registers from the slow corner's parasitics.
define handoff_level_views
$(HANDOFF_DIR)/$(1)/$(1)_%.spef:
	@HANDOFF_THREADS=1 HANDOFF_DB=$(HANDOFF_SRC)/$(1)/6_final.odb HANDOFF_CORNER=$$* HANDOFF_SPEF=$$@ \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff/spef.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)_$$*_spef.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_$$*_spef.log; echo "handoff: $(1) parasitics at $$* failed"; exit 1; }
	@grep -q '^\*D_NET' $$@ || { echo "handoff: $$@ holds no net"; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	@HANDOFF_THREADS=1 HANDOFF_LEVEL=$(1) HANDOFF_SRC=$(HANDOFF_SRC) HANDOFF_MODE=$$* HANDOFF_SPEF=$$< HANDOFF_SDC=$$@ \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff/sdc.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log; echo "handoff: $(1) constraints of $$* failed"; exit 1; }
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_level_views,$(level))))

# Read-back of the views as an integrator reads them. Each session keeps its status in a file,
# so that all of them run, and the summary judges them together. A session reads the views in
# its folder's views/ where that exists, which the fault target uses, and HANDOFF_DIR otherwise.
readback_sessions = $(addprefix $(1)/,views.rc power.rc netlist.rc $(addsuffix .rc,$(addprefix gds.,$(handoff_levels))) \
  $(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(level).$(corner).func.sta.rc) \
    $(foreach mode,$(filter-out func,$(handoff_modes.$(level))),$(level).slow.$(mode).sta.rc)))
readback_views = views=$(1)/views; [ -d $$views ] || views=$(HANDOFF_DIR)

%/views.rc:
	@$(call readback_views,$*); HANDOFF_DIR=$$views timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  scripts/handoff/readback_views.tcl > $*/views.log 2>&1; echo $$? > $@

%/power.rc:
	@$(call readback_views,$*); HANDOFF_DIR=$$views timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  scripts/handoff/readback_upf.tcl > $*/power.log 2>&1; echo $$? > $@

%/netlist.rc:
	@$(call readback_views,$*); HANDOFF_DIR=$$views HANDOFF_READBACK=$* timeout $(HANDOFF_TIMEOUT) $(YOSYS) -q -c \
	  scripts/handoff/readback_netlist.tcl > $*/netlist.log 2>&1; echo $$? > $@

# the top's stream must hold the partition's layout, and only the rams may stay empty
%/gds.srq_top.rc:
	@$(call readback_views,$*); timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff/readback_gds.py \
	  --gds $$views/srq_top/srq_top.gds --top srq_top --lef $$views/srq_top/srq_top.lef \
	  --block srq_pf=$$views/srq_pf/srq_pf.lef --black-box fakeram > $*/gds.srq_top.log 2>&1; echo $$? > $@

%/gds.srq_pf.rc:
	@$(call readback_views,$*); timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff/readback_gds.py \
	  --gds $$views/srq_pf/srq_pf.gds --top srq_pf --lef $$views/srq_pf/srq_pf.lef --black-box fakeram \
	  > $*/gds.srq_pf.log 2>&1; echo $$? > $@

# LEVEL.CORNER.MODE: netlists, parasitics and the mode's constraints in sta
%.sta.rc:
	@$(call readback_views,$(patsubst %/,%,$(dir $*))); set -- $$(echo $(notdir $*) | tr . ' '); \
	HANDOFF_DIR=$$views HANDOFF_LEVEL=$$1 HANDOFF_CORNER=$$2 HANDOFF_MODE=$$3 timeout $(HANDOFF_TIMEOUT) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/handoff/readback_sta.tcl > $*.sta.log 2>&1; echo $$? > $@

handoff-readback:
	@rm -rf $(HANDOFF_READBACK)
	@mkdir -p $(HANDOFF_READBACK)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(call readback_sessions,$(HANDOFF_READBACK))
	@$(PYTHON3) scripts/handoff/readback_summary.py --views $(HANDOFF_DIR) --readback $(HANDOFF_READBACK) \
	  $(patsubst %.rc,%,$(notdir $(call readback_sessions,$(HANDOFF_READBACK))))

# Each fault is a copy of the views as links with one view broken, read by the session that
# reads that view, which must fail for that cause: a Liberty pin renamed, the UPF's isolation
# signal renamed, every fiftieth net of a SPEF left out, the partition's stream in place of the
# top's, the partition's netlist missing and a reference register that is not in the netlist.
readback_fault = $(HANDOFF_READBACK)-fault
readback_fault_checks := \
  "liberty views pin bist_done of the abstract is missing" \
  "upf power clamp_enable is neither a port nor a net" \
  "spef srq_pf.slow.func.sta drivers with loads unannotated" \
  "stream gds.srq_top top cells \['srq_pf'\]" \
  "netlist netlist srq_pf/srq_pf.v" \
  "sdc srq_pf.slow.func.sta Error 130: srq_pf_func.sdc line"

handoff-readback-fault:
	@rm -rf $(readback_fault)
	@for fault in liberty upf spef stream netlist sdc; do \
	  for level in $(handoff_levels); do \
	    mkdir -p $(readback_fault)/$$fault/views/$$level; \
	    for file in $(abspath $(HANDOFF_DIR))/$$level/*; do ln -s $$file $(readback_fault)/$$fault/views/$$level/; done; \
	  done; \
	done
	@cd $(readback_fault) && views=$(abspath $(HANDOFF_DIR)) && \
	  rm liberty/views/srq_pf/srq_pf_slow.lib && \
	  sed 's/pin("bist_done")/pin("bist_ready")/' $$views/srq_pf/srq_pf_slow.lib > liberty/views/srq_pf/srq_pf_slow.lib && \
	  rm upf/views/srq_top/srq_top.upf && \
	  sed 's/-isolation_signal clamp_open/-isolation_signal clamp_enable/' $$views/srq_top/srq_top.upf > upf/views/srq_top/srq_top.upf && \
	  rm spef/views/srq_pf/srq_pf_slow.spef && \
	  awk '/^\*D_NET/ { count++; drop = (count % 50 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	    $$views/srq_pf/srq_pf_slow.spef > spef/views/srq_pf/srq_pf_slow.spef && \
	  rm stream/views/srq_top/srq_top.gds && ln -s $$views/srq_pf/srq_pf.gds stream/views/srq_top/srq_top.gds && \
	  rm netlist/views/srq_pf/srq_pf.v && \
	  rm sdc/views/srq_pf/srq_pf_func.sdc && \
	  sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
	    $$views/srq_pf/srq_pf_func.sdc > sdc/views/srq_pf/srq_pf_func.sdc
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(readback_fault)/liberty/views.rc $(readback_fault)/upf/power.rc \
	  $(readback_fault)/spef/srq_pf.slow.func.sta.rc $(readback_fault)/stream/gds.srq_top.rc \
	  $(readback_fault)/netlist/netlist.rc $(readback_fault)/sdc/srq_pf.slow.func.sta.rc
	@for check in $(readback_fault_checks); do \
	  set -- $$check; fault=$$1; session=$$2; shift 2; expected="$$*"; \
	  log=$(readback_fault)/$$fault/$$session.log; \
	  if [ "$$(cat $(readback_fault)/$$fault/$$session.rc 2>/dev/null)" = 0 ]; then \
	    cat $$log; echo "handoff-readback-fault: FAIL, the $$fault fault was read without an error"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$log || \
	    { tail -n 5 $$log; echo "handoff-readback-fault: FAIL, the $$fault fault stopped the read-back for another reason"; exit 1; }; \
	  echo "handoff-readback-fault: the $$fault fault fails its read: $$(grep -m 1 "$$expected" $$log | cut -c1-160)"; \
	done
	@echo "handoff-readback-fault: PASS, the read-back failed on each planted fault"

# Layout picture for the README from the final DEF of both levels: cells by unit, rams outlined,
# no wiring. PICTURE_SRC holds srq_top/ and srq_pf/ as HANDOFF_SRC does.
PICTURE_SRC ?= $(FLOW_BUILD)
PICTURE_OUT ?= $(FLOW_BUILD)/srq_top/srq_top_units.png
PICTURE_TITLE ?= srq_top with srq_pf after routing, cells by unit, RAMs outlined
picture_lefs = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef) $(1)/srq_pf/srq_pf.lef
picture_command = $(PYTHON3) scripts/layout_picture.py --def $(1)/srq_top/6_final.def --block u_pf=$(1)/srq_pf/6_final.def \
  $(addprefix --lef ,$(call picture_lefs,$(PICTURE_SRC))) --title "$(PICTURE_TITLE)" --out $(2)

layout-picture:
	@$(call picture_command,$(PICTURE_SRC),$(PICTURE_OUT))

# a top DEF cut short in its components, and one with a component that has lost its placement
picture_fault = $(dir $(PICTURE_OUT))picture_fault
layout-picture-fault:
	@rm -rf $(picture_fault)
	@for fault in cut unplaced; do \
	  mkdir -p $(picture_fault)/$$fault/srq_top; ln -s $(abspath $(PICTURE_SRC))/srq_pf $(picture_fault)/$$fault/srq_pf; \
	done
	@awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && ++count == 1000 { exit } { print }' \
	  $(PICTURE_SRC)/srq_top/6_final.def > $(picture_fault)/cut/srq_top/6_final.def
	@awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && ++count == 1000 { sub(/\+ (PLACED|FIXED) \(.*/, ";") } { print }' \
	  $(PICTURE_SRC)/srq_top/6_final.def > $(picture_fault)/unplaced/srq_top/6_final.def
	@for check in "cut components read, COMPONENTS gives" "unplaced unplaced or unparsed component"; do \
	  set -- $$check; fault=$$1; shift; expected="$$*"; \
	  if $(call picture_command,$(picture_fault)/$$fault,$(picture_fault)/$$fault.png) > $(picture_fault)/$$fault.log 2>&1; then \
	    cat $(picture_fault)/$$fault.log; echo "layout-picture-fault: FAIL, the $$fault fault drew a picture"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(picture_fault)/$$fault.log || \
	    { cat $(picture_fault)/$$fault.log; echo "layout-picture-fault: FAIL, the $$fault fault stopped it for another reason"; exit 1; }; \
	  echo "layout-picture-fault: the $$fault fault stops it: $$(cut -c1-160 $(picture_fault)/$$fault.log)"; \
	done
	@echo "layout-picture-fault: PASS, the picture stopped on a cut DEF and on an unplaced component"
