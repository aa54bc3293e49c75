# Hand-off views of both revisions, included by the Makefile (doc/integration.rst, section 7):
#   make views           the views of both revisions
#   make views-base      build/views/base/ from build/ddm/base/final.odb and final.gds
#   make views-eco       build/views/eco/ from build/ddm/eco/final.odb and final.gds
#   make views-negative  the checks on broken copies of the base views, each of which
#                        must fail (flow/views_negative.tcl, build/views/negative/)
# A revision's folder holds ddm.gds, ddm.lef, ddm.v, ddm_CORNER.lib and ddm_CORNER.spef
# for each corner, ddm_func.sdc and ddm_shift.sdc, and checks.txt, the report of
# flow/views_check.tcl; work/ holds the files between the steps, logs/ the logs and
# work/times the run time of each step in seconds.
#
# Each laypnr session is one step (flow/views.tcl): the layout (LEF, netlist, SPEF),
# one timing model for each corner, one SDC for each mode. The views of a revision need
# its routed layout and GDS (build/ddm/REVISION/final.odb and final.gds): they are named
# by their absolute paths, which no rule of the flow matches, so that the views never
# start a flow stage; make stops with "No rule to make target" while one is missing (run
# the flow, or the ECO rounds, first), and makes the views again once it is newer.

VIEWS_THREADS := 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_REVISIONS := base eco
VIEWS_SCRIPTS := flow/views.tcl flow/views_common.tcl flow/config.tcl flow/common.tcl

.PHONY: views views-negative $(addprefix views-,$(VIEWS_REVISIONS))

views: $(addprefix views-,$(VIEWS_REVISIONS))

# One step of a revision's views: its command, with the log in logs/ and the time in
# work/times. $(1) revision, $(2) step, $(3) command
define views_step
	@mkdir -p build/views/$(1)/logs build/views/$(1)/work/times
	@echo "== views $(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > build/views/$(1)/logs/$(2).log 2>&1; then tail -20 build/views/$(1)/logs/$(2).log; echo "views $(1): $(2) failed: see build/views/$(1)/logs/$(2).log"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > build/views/$(1)/work/times/$(2)
endef

# The laypnr session of a step. $(1) revision, $(2) part
views_laypnr = DDM_BUILD=$(CURDIR)/build/ddm DDM_VARIANT=$(1) DDM_VIEWS=$(CURDIR)/build/views/$(1) DDM_VIEWS_THREADS=$(VIEWS_THREADS) DDM_VIEWS_PART="$(2)" $(PNR) flow/views.tcl

# The rules of one revision. $(1) revision
define views_rules
views-$(1): build/views/$(1)/checks.txt

build/views/$(1)/ddm.gds: $(CURDIR)/build/ddm/$(1)/final.gds
	@mkdir -p build/views/$(1)/work/times
	cp $$< $$@.tmp
	mv $$@.tmp $$@

build/views/$(1)/ddm.lef build/views/$(1)/ddm.v $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/ddm_$(corner).spef) build/views/$(1)/work/nets.txt build/views/$(1)/work/layout.txt build/views/$(1)/work/ddm_func_model.sdc &: $(CURDIR)/build/ddm/$(1)/final.odb $(VIEWS_SCRIPTS) constraints/ddm_func.sdc
	$$(call views_step,$(1),layout,$$(call views_laypnr,$(1),layout))

build/views/$(1)/ddm_%.lib: build/views/$(1)/ddm_%.spef build/views/$(1)/work/ddm_func_model.sdc /opt/signoff/sdc.tcl
	$$(call views_step,$(1),model_$$*,$$(call views_laypnr,$(1),model $$*))

build/views/$(1)/ddm_func.sdc build/views/$(1)/ddm_shift.sdc: build/views/$(1)/ddm_%.sdc: constraints/ddm_%.sdc build/views/$(1)/ddm_slow_1p08V_125C.spef /opt/signoff/sdc.tcl
	$$(call views_step,$(1),sdc_$$*,$$(call views_laypnr,$(1),sdc $$*))

build/views/$(1)/checks.txt: build/views/$(1)/ddm.gds build/views/$(1)/ddm.lef build/views/$(1)/ddm.v $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/ddm_$(corner).lib build/views/$(1)/ddm_$(corner).spef) $(foreach mode,$(VIEWS_MODES),build/views/$(1)/ddm_$(mode).sdc) flow/views_check.tcl flow/views_read.tcl $(DESIGN_JSON) $(RTL_FILES)
	@echo "== views $(1): checks"
	@if DDM_BUILD=$(CURDIR)/build/ddm tclsh flow/views_check.tcl $(1) build/views/$(1) $$@.tmp > build/views/$(1)/logs/checks.log 2>&1; then \
	  mv $$@.tmp $$@; grep -E '^(PASS|FAIL|VIEWS)' $$@; \
	else cat build/views/$(1)/logs/checks.log; echo "views $(1): the checks failed (build/views/$(1)/checks.txt.tmp)"; exit 1; fi
endef
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_rules,$(revision))))

# The checks must fail on broken views: broken copies of the base views, one fault each.
views-negative: build/views/base/checks.txt flow/views_negative.tcl
	DDM_BUILD=$(CURDIR)/build/ddm tclsh flow/views_negative.tcl build/views/base build/views/negative
