# -----------------------------------------------------------------------------
# mk/views.mk: hand-off views of every revision
# -----------------------------------------------------------------------------

VIEWS_THREADS := 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
# The first stepping's three revisions, stepping m1's three (doc/plan.rst, section 13),
# the 64-lag derivative's two, stepping m2's five, three of ddm and two of ddm64, and
# stepping lp's two
VIEWS_REVISIONS := base eco fast base_m1 eco_m1 fast_m1 ddm64_base ddm64_eco \
  base_m2 eco_m2 fast_m2 ddm64_base_m2 ddm64_eco_m2 base_lp eco_lp
VIEWS_SCRIPTS := flow/views.tcl flow/views_common.tcl flow/config.tcl flow/common.tcl
VIEWS_CHECK_SCRIPTS := flow/views_check.tcl flow/views_read.tcl flow/views_common.tcl

# Sign-off configuration of each revision. The view scripts read the layout's folder,
# build/LEVEL/VARIANT, the clk period and the design file from it (flow/views_common.tcl).
VIEWS_CONFIG_base := signoff/ddm.toml
VIEWS_CONFIG_eco := signoff/ddm_eco.toml
VIEWS_CONFIG_fast := signoff/ddm_fast.toml
VIEWS_CONFIG_base_m1 := signoff/ddm_base_m1.toml
VIEWS_CONFIG_eco_m1 := signoff/ddm_eco_m1.toml
VIEWS_CONFIG_fast_m1 := signoff/ddm_fast_m1.toml
VIEWS_CONFIG_ddm64_base := signoff/ddm64.toml
VIEWS_CONFIG_ddm64_eco := signoff/ddm64_eco.toml
VIEWS_CONFIG_base_m2 := signoff/ddm_base_m2.toml
VIEWS_CONFIG_eco_m2 := signoff/ddm_eco_m2.toml
VIEWS_CONFIG_fast_m2 := signoff/ddm_fast_m2.toml
VIEWS_CONFIG_ddm64_base_m2 := signoff/ddm64_base_m2.toml
VIEWS_CONFIG_ddm64_eco_m2 := signoff/ddm64_eco_m2.toml
VIEWS_CONFIG_base_lp := signoff/ddm_base_lp.toml
VIEWS_CONFIG_eco_lp := signoff/ddm_eco_lp.toml
# Product, build folder and routed layout of a revision: ddm64_REV is build/ddm64/REV
# (ddm64_eco_m2 is build/ddm64/eco_m2), REV_lp is build/ddm_lp/REV
views_product = $(if $(filter ddm64_%,$(1)),ddm64,ddm)
views_stepping = $(if $(filter %_lp,$(1)),lp)
views_level = $(call views_product,$(1))$(if $(call views_stepping,$(1)),_$(call views_stepping,$(1)))
views_layout = $(CURDIR)/build/$(call views_level,$(1))/$(patsubst %_lp,%,$(patsubst ddm64_%,%,$(1)))
views_design = $(shell sed -n 's/^design *= *"\([^"]*\)".*/\1/p' $(VIEWS_CONFIG_$(1)))

# Views committed under views/REVISION and compared with a fresh build by sign-off's
# rebuilt check ([[rebuilt]] of signoff/ddm*.toml). The GDS, the netlist and the SPEF
# are built, not committed (no netlist is committed), and stand there by their sha256
# in sha256.txt, in the order of views_hashed (flow/views_common.tcl).
VIEWS_COMMITTED := ddm.lef $(foreach corner,$(VIEWS_CORNERS),ddm_$(corner).lib) $(foreach mode,$(VIEWS_MODES),ddm_$(mode).sdc) sha256.txt
VIEWS_HASHED := ddm.gds ddm.v $(foreach corner,$(VIEWS_CORNERS),ddm_$(corner).spef)
# The built files of a revision's committed views: $(1) revision
views_committed_files = $(addprefix build/views/$(1)/,$(VIEWS_COMMITTED))

.PHONY: views views-negative views-negative-ddm64 views-commit $(addprefix views-,$(VIEWS_REVISIONS)) $(addprefix views-commit-,$(VIEWS_REVISIONS))

views: $(addprefix views-,$(VIEWS_REVISIONS))

# Copies the built views of every revision into views/, after their checks pass.
# Run it, and commit views/, whenever a layout or a view script changes; make signoff
# never writes views/, so that the rebuilt check compares the committed files.
views-commit: $(addprefix views-commit-,$(VIEWS_REVISIONS))

# One step: $(1) revision, $(2) step, $(3) command
define views_step
	@mkdir -p build/views/$(1)/logs build/views/$(1)/work/times
	@echo "== views $(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > build/views/$(1)/logs/$(2).log 2>&1; then tail -20 build/views/$(1)/logs/$(2).log; echo "views $(1): $(2) failed: see build/views/$(1)/logs/$(2).log"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > build/views/$(1)/work/times/$(2)
endef

# Settings of a revision's product and stepping, as its flow had them
views_env = DDM_PRODUCT=$(call views_product,$(1)) DDM_STEPPING=$(call views_stepping,$(1)) DDM_BUILD=$(CURDIR)/build/$(call views_level,$(1))

# Place-and-route session: $(1) revision, $(2) part. DDM_VARIANT is the revision, which
# the view scripts look up in their table of configurations (flow/views_common.tcl).
views_session = $(call views_env,$(1)) DDM_VARIANT=$(1) DDM_VIEWS=$(CURDIR)/build/views/$(1) DDM_VIEWS_THREADS=$(VIEWS_THREADS) DDM_VIEWS_PART="$(2)" $(PNR) flow/views.tcl

# Tool commands of the checks
views_tools = DDM_PNR="$(PNR)" DDM_OPENROAD="$(OPENROAD)"

# Routed layouts by absolute path
# No rule of the flow matches these names, so the views never start a flow stage:
# make stops with "No rule to make target" while a layout is missing.
define views_rules
views-$(1): build/views/$(1)/checks.txt build/views/$(1)/sha256.txt

# The folder is written whole into a new one and then swapped in, so that no file of
# an earlier set of views stays beside the new ones.
views-commit-$(1): views-$(1)
	rm -rf views/$(1).tmp
	mkdir -p views/$(1).tmp
	cp $$(call views_committed_files,$(1)) views/$(1).tmp/
	rm -rf views/$(1)
	mv views/$(1).tmp views/$(1)
	@echo "views/$(1): $$(words $(VIEWS_COMMITTED)) files from build/views/$(1); commit them"

# Checksums of the files too large to commit, by their names in the folder: the
# file holds no folder path, so that a build in any checkout writes the same bytes.
build/views/$(1)/sha256.txt: $(addprefix build/views/$(1)/,$(VIEWS_HASHED))
	cd build/views/$(1) && sha256sum $(VIEWS_HASHED) > sha256.txt.tmp
	mv $$@.tmp $$@

build/views/$(1)/ddm.gds: $(call views_layout,$(1))/final.gds
	@mkdir -p build/views/$(1)/work/times
	cp $$< $$@.tmp
	mv $$@.tmp $$@

build/views/$(1)/ddm.lef build/views/$(1)/ddm.v $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/ddm_$(corner).spef) build/views/$(1)/work/nets.txt build/views/$(1)/work/layout.txt build/views/$(1)/work/ddm_func_model.sdc &: $(call views_layout,$(1))/final.odb $(VIEWS_SCRIPTS) $(VIEWS_CONFIG_$(1)) constraints/ddm_func.sdc
	$$(call views_step,$(1),layout,$$(call views_session,$(1),layout))

# One session a corner
build/views/$(1)/ddm_%.lib build/views/$(1)/work/session_%.txt: build/views/$(1)/ddm_%.spef build/views/$(1)/work/ddm_func_model.sdc /opt/signoff/sdc.tcl
	$$(call views_step,$(1),model_$$*,$$(call views_session,$(1),model $$*))

build/views/$(1)/ddm_func.sdc build/views/$(1)/ddm_shift.sdc: build/views/$(1)/ddm_%.sdc: constraints/ddm_%.sdc build/views/$(1)/ddm_slow_1p08V_125C.spef /opt/signoff/sdc.tcl
	$$(call views_step,$(1),sdc_$$*,$$(call views_session,$(1),sdc $$*))

build/views/$(1)/checks.txt: build/views/$(1)/sha256.txt build/views/$(1)/ddm.gds build/views/$(1)/ddm.lef build/views/$(1)/ddm.v $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/ddm_$(corner).lib build/views/$(1)/work/session_$(corner).txt build/views/$(1)/ddm_$(corner).spef) $(foreach mode,$(VIEWS_MODES),build/views/$(1)/ddm_$(mode).sdc) $(VIEWS_CHECK_SCRIPTS) $(VIEWS_CONFIG_$(1)) $(call views_design,$(1)) $(RTL_FILES) $(call views_layout,$(1))/final.def
	@echo "== views $(1): checks"
	@if $(views_tools) $(call views_env,$(1)) tclsh flow/views_check.tcl $(1) build/views/$(1) $$@.tmp > build/views/$(1)/logs/checks.log 2>&1; then \
	  mv $$@.tmp $$@; grep -E '^(PASS|FAIL|VIEWS)' $$@; \
	else cat build/views/$(1)/logs/checks.log; echo "views $(1): the checks failed (build/views/$(1)/checks.txt.tmp)"; exit 1; fi
endef
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_rules,$(revision))))

# Broken copies of the base views, and of the derivative's base views; the results are
# build/views/FOLDER/result.txt
VIEWS_NEGATIVE := negative negative_ddm64
views-negative: build/views/base/checks.txt flow/views_negative.tcl
	$(views_tools) DDM_PRODUCT=ddm tclsh flow/views_negative.tcl build/views/base build/views/negative base

views-negative-ddm64: build/views/ddm64_base/checks.txt flow/views_negative.tcl
	$(views_tools) DDM_PRODUCT=ddm64 tclsh flow/views_negative.tcl build/views/ddm64_base build/views/negative_ddm64 ddm64_base
