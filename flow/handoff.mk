# Hand-off views of a revision

.PHONY: handoff check-views integration-tables

# The revision's build folder, where its final stage wrote final.odb, final.v and final.gds
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_OUT ?= $(HANDOFF_BUILD)
HANDOFF_DIR := $(HANDOFF_OUT)/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FINAL := $(HANDOFF_BUILD)/final.gds
# Constraints of each mode, one file or several read in order
HANDOFF_SDC_FUNC ?= constraints/beaminster_sf_func.sdc
HANDOFF_SDC_SHIFT ?= constraints/beaminster_sf_shift.sdc
VIEWS_TCL := flow/views.tcl $(FLOW_TCL)

# Sign-off parasitics when a folder of them is given, else the final stage's own extraction.
# The kit's extraction rules hold one corner, so the final stage's SPEF serves every corner.
HANDOFF_SPEF_DIR ?= $(CHECK_SPEF_DIR)
HANDOFF_SPEF_SOURCE = $(if $(HANDOFF_SPEF_DIR),$(HANDOFF_SPEF_DIR)/$(1).spef,$(HANDOFF_BUILD)/final.spef)

# The functional models keep the plain corner names, and the shift models carry the mode
HANDOFF_FUNC_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beaminster_sf_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beaminster_sf_shift_$(corner).lib)

HANDOFF_FILES := $(HANDOFF_DIR)/beaminster_sf.gds $(HANDOFF_DIR)/beaminster_sf.v $(HANDOFF_DIR)/beaminster_sf.lef \
  $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beaminster_sf_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/beaminster_sf_$(mode).sdc)

HANDOFF_ENV := FLOW_BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  FLOW_THREADS=$(HANDOFF_THREADS)

# Run one views session and keep its log
define run_view
	@mkdir -p $(HANDOFF_LOGS)
	@echo "[handoff] $(1) started"
	@start=$$(date +%s); \
	if env $(HANDOFF_ENV) $(2) $(OPENROAD) -no_init -exit flow/views.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "[handoff] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(HANDOFF_LOGS)/$(1).log; echo "[handoff] $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

handoff: $(HANDOFF_DIR)/manifest.txt

# Layout and netlist as the final stage wrote them
$(HANDOFF_DIR)/beaminster_sf.gds: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	@echo "[handoff] copying $<"
	@cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF_DIR)/beaminster_sf.v: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	@echo "[handoff] copying $(HANDOFF_BUILD)/final.v"
	@cp $(HANDOFF_BUILD)/final.v $@.tmp && mv $@.tmp $@

# Parasitics of each corner
$(HANDOFF_DIR)/beaminster_sf_%.spef: $(HANDOFF_FINAL) $(call HANDOFF_SPEF_SOURCE,%)
	@mkdir -p $(@D)
	@echo "[handoff] copying $(call HANDOFF_SPEF_SOURCE,$*) as the $* parasitics"
	@cp $(call HANDOFF_SPEF_SOURCE,$*) $@.tmp && mv $@.tmp $@

# Constraints of each mode, resolved against the layout's clock arrivals
HANDOFF_SDC_INPUTS := $(HANDOFF_FINAL) $(VIEWS_TCL) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beaminster_sf_$(corner).spef)

$(HANDOFF_DIR)/beaminster_sf_func.sdc: $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_INPUTS)
	$(call run_view,sdc_func,VIEW_STEP=sdc VIEW_MODE=func VIEW_SDC="$(abspath $(HANDOFF_SDC_FUNC))")

$(HANDOFF_DIR)/beaminster_sf_shift.sdc: $(HANDOFF_SDC_SHIFT) $(HANDOFF_SDC_INPUTS)
	$(call run_view,sdc_shift,VIEW_STEP=sdc VIEW_MODE=shift VIEW_SDC="$(abspath $(HANDOFF_SDC_SHIFT))")

# Timing models of each mode, one corner a session
$(HANDOFF_FUNC_LIBS): $(HANDOFF_DIR)/beaminster_sf_%.lib: $(HANDOFF_DIR)/beaminster_sf_func.sdc $(HANDOFF_DIR)/beaminster_sf_%.spef $(VIEWS_TCL)
	$(call run_view,lib_$*,VIEW_STEP=lib VIEW_MODE=func VIEW_CORNER=$*)

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/beaminster_sf_shift_%.lib: $(HANDOFF_DIR)/beaminster_sf_shift.sdc $(HANDOFF_DIR)/beaminster_sf_%.spef $(VIEWS_TCL)
	$(call run_view,lib_shift_$*,VIEW_STEP=lib VIEW_MODE=shift VIEW_CORNER=$*)

# Abstract
$(HANDOFF_DIR)/beaminster_sf.lef: $(HANDOFF_FINAL) $(VIEWS_TCL)
	$(call run_view,lef,VIEW_STEP=lef)

# List every file with its digest and the source of the parasitics
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES)
	@{ echo "beaminster_sf views of $(abspath $(HANDOFF_BUILD))/final.odb"; \
	  echo "parasitics copied from $(abspath $(call HANDOFF_SPEF_SOURCE,CORNER))"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.tmp
	@mv $@.tmp $@
	@echo "[handoff] $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# View and flat timing compared, first on a copy with an altered slow view that must fail
VIEWS_CASE := $(HANDOFF_WORK)/cases/broken_views
VIEWS_CASE_CORNER := SS
COMPARE_ENV := CHECK_DB=$(HANDOFF_BUILD)/final.odb FLOW_THREADS=$(HANDOFF_THREADS)

check-views: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_LOGS)
	@echo "[handoff] building the broken views case"
	@python3 tests/cases/broken_views.py $(HANDOFF_DIR) $(VIEWS_CASE) $(VIEWS_CASE_CORNER) > $(HANDOFF_LOGS)/broken_views.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/broken_views.log; exit 1; }
	@echo "[handoff] checking the broken case at $(VIEWS_CASE_CORNER), which must fail"
	@if env $(COMPARE_ENV) VIEW_DIR=$(VIEWS_CASE) COMPARE_WORK=$(VIEWS_CASE)/compare COMPARE_CORNERS=$(VIEWS_CASE_CORNER) \
	  $(OPENROAD) -no_init -exit scripts/compare_views.tcl > $(HANDOFF_LOGS)/compare_views_broken_views.log 2>&1; then \
	  echo "[handoff] compare_views passed the broken case"; exit 1; fi
	@test -s tests/cases/broken_views.expect || { echo "[handoff] tests/cases/broken_views.expect lists no rules"; exit 1; }
	@for rule in $$(cat tests/cases/broken_views.expect); do \
	  grep -q "^FAIL $$rule:" $(HANDOFF_LOGS)/compare_views_broken_views.log || \
	  { echo "[handoff] compare_views missed $$rule on the broken case"; exit 1; }; done
	@grep "^FAIL" $(HANDOFF_LOGS)/compare_views_broken_views.log
	@echo "[handoff] checking $(HANDOFF_DIR)"
	@env $(COMPARE_ENV) VIEW_DIR=$(HANDOFF_DIR) COMPARE_WORK=$(HANDOFF_WORK)/compare \
	  $(OPENROAD) -no_init -exit scripts/compare_views.tcl > $(HANDOFF_LOGS)/compare_views.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|note) |^compare_views " $(HANDOFF_LOGS)/compare_views.log; \
	  grep -q "^compare_views " $(HANDOFF_LOGS)/compare_views.log || tail -5 $(HANDOFF_LOGS)/compare_views.log; exit $$status

# Figure tables of the integration guide, written between its generated markers from the views and the output of
# check-views. The generator must first fail and leave the guide as it was, on a copy with a truncated slow view
# and on copies of the guide with a marker missing, duplicated and out of order. Name the run that made the views,
# for example INTEGRATION_RUN="F4 with the parasitics of S8", because every table title carries it.
INTEGRATION_RUN ?=
INTEGRATION_GUIDE := doc/integration.rst
INTEGRATION_CASE := build/integration-tables/broken_tables
INTEGRATION_ARGS = --run "$(INTEGRATION_RUN)" --work $(HANDOFF_WORK)

integration-tables: $(HANDOFF_DIR)/manifest.txt
	@test -n "$(INTEGRATION_RUN)" || { echo "[handoff] set INTEGRATION_RUN to the run that made the views"; exit 1; }
	@echo "[handoff] building the broken cases"
	@rm -rf $(INTEGRATION_CASE)
	@python3 tests/cases/broken_tables.py $(HANDOFF_DIR) $(INTEGRATION_GUIDE) $(INTEGRATION_CASE)
	@echo "[handoff] writing tables from the truncated case, which must fail"
	@if python3 scripts/integration_tables.py $(INTEGRATION_CASE)/handoff $(INTEGRATION_ARGS) \
	  --guide $(INTEGRATION_CASE)/integration.rst > $(INTEGRATION_CASE)/truncated.log 2>&1; then \
	  echo "[handoff] integration_tables passed the truncated case"; exit 1; fi
	@grep "FAIL .*_SS.lib: the file ends inside" $(INTEGRATION_CASE)/truncated.log || \
	  { tail -5 $(INTEGRATION_CASE)/truncated.log; echo "[handoff] integration_tables missed the truncated view"; exit 1; }
	@cmp -s $(INTEGRATION_GUIDE) $(INTEGRATION_CASE)/integration.rst || \
	  { echo "[handoff] integration_tables wrote into the guide of the truncated case"; exit 1; }
	@for fault in missing duplicated out_of_order; do \
	  guide=$(INTEGRATION_CASE)/$$fault.rst; words=$$(echo $$fault | tr _ ' '); \
	  echo "[handoff] writing tables into a guide with a marker $$words, which must fail"; \
	  cp $$guide $$guide.before; \
	  if python3 scripts/integration_tables.py $(HANDOFF_DIR) $(INTEGRATION_ARGS) --guide $$guide \
	    > $(INTEGRATION_CASE)/$$fault.log 2>&1; then \
	    echo "[handoff] integration_tables passed the guide with a marker $$words"; exit 1; fi; \
	  grep "FAIL .* is $$words" $(INTEGRATION_CASE)/$$fault.log || { tail -5 $(INTEGRATION_CASE)/$$fault.log; \
	    echo "[handoff] integration_tables missed the marker $$words"; exit 1; }; \
	  cmp -s $$guide.before $$guide || \
	    { echo "[handoff] integration_tables wrote into the guide with a marker $$words"; exit 1; }; \
	done
	@echo "[handoff] writing tables from $(HANDOFF_DIR) into $(INTEGRATION_GUIDE)"
	@python3 scripts/integration_tables.py $(HANDOFF_DIR) $(INTEGRATION_ARGS) --guide $(INTEGRATION_GUIDE)
