# ---------------------------------------------------------------------------------
# mk/lp_equiv.mk: stepping lp proved against the m2 reference netlist
# ---------------------------------------------------------------------------------
# The lp reference netlist (make STEPPING=lp synth) must equal build/ddm_m2/1_synth.v
# register to register, with every clock gate of either netlist taken as the enable of
# its flip-flops.

LP_NETLIST := build/ddm_lp/1_synth.v
LP_GOLDEN := build/ddm_m2/1_synth.v
LP_DESIGN := design_lp.json
EQUIV_LP := tclsh tools/equiv/lp.tcl
LP_EQUIV_BUDGET := 600

.PHONY: check-equiv-lp-m2 negative-equiv-lp-m2 negative-equiv-lp-m2-borrow

# The sub-make's stamps decide whether the lp netlist is synthesized again.
check-equiv-lp-m2: own-clear/lp/equiv-m2 $(LP_GOLDEN)
	@$(MAKE) --no-print-directory STEPPING=lp synth || { mkdir -p $(OWN)/lp; \
	  echo "FAIL equiv-lp-m2: the lp netlist could not be synthesized: see build/ddm_lp/logs/synth.log" > $(OWN)/lp/equiv-m2.txt; \
	  cat $(OWN)/lp/equiv-m2.txt; exit 1; }
	@$(RUN_CHECK) $(OWN)/lp/equiv-m2.txt "equiv-lp-m2" $(EQUIV_LP) $(LP_NETLIST) --golden $(LP_GOLDEN) --design $(LP_DESIGN) \
	  --name lp_m2 --threads $(CHECK_THREADS) --budget $(LP_EQUIV_BUDGET) --verdict $(OWN)/lp/equiv-m2.txt --label "equiv-lp-m2"

# ---------------------------------------------------------------------------------
# Negative tests: a copy of the lp RTL whose upper accumulator enable drops one term
# ---------------------------------------------------------------------------------
# Only rtl/ddm_lag.v is copied and edited. The copy is synthesized with the flow's
# script and settings into the test's folder, and the proof must end not equivalent.
# $(1) target suffix, $(2) sed expression on upper_en_i, $(3) the bad input's line
define lp_negative_rule
LP_NEGATIVE_$(1) := $$(NEGATIVE)/equiv-lp-m2$(1)

negative-equiv-lp-m2$(1): own-clear/negative/equiv-lp-m2$(1) $$(LP_GOLDEN)
	@$$(RUN_NEGATIVE) equiv-lp-m2$(1) $$(LP_NEGATIVE_$(1))/result.txt \
	  --bad "mkdir -p $$(LP_NEGATIVE_$(1))/rtl $$(LP_NEGATIVE_$(1))/reports \
	    && sed '$(2)' rtl/ddm_lag.v > $$(LP_NEGATIVE_$(1))/rtl/ddm_lag.v \
	    && ! cmp -s rtl/ddm_lag.v $$(LP_NEGATIVE_$(1))/rtl/ddm_lag.v \
	    && tclsh flow/design_files.tcl $$(LP_DESIGN) files | sed 's#^rtl/ddm_lag.v\$$$$#$$(LP_NEGATIVE_$(1))/rtl/ddm_lag.v#' \
	      > $$(LP_NEGATIVE_$(1))/rtl_files.txt \
	    && grep -qx '$$(LP_NEGATIVE_$(1))/rtl/ddm_lag.v' $$(LP_NEGATIVE_$(1))/rtl_files.txt \
	    && tclsh flow/design_files.tcl $$(LP_DESIGN) defines > $$(LP_NEGATIVE_$(1))/defines.txt \
	    && DDM_PRODUCT=ddm DDM_STEPPING=lp DDM_BUILD=$$(CURDIR)/$$(LP_NEGATIVE_$(1)) DDM_REPORTS=$$(CURDIR)/$$(LP_NEGATIVE_$(1))/reports \
	      $$(SYNTH) tools/synth.tcl $$(LP_NEGATIVE_$(1))/rtl_files.txt $$(LP_NEGATIVE_$(1))/1_synth.v $$(LP_NEGATIVE_$(1))/defines.txt \
	      > $$(LP_NEGATIVE_$(1))/synth.log 2>&1 \
	    && { diff rtl/ddm_lag.v $$(LP_NEGATIVE_$(1))/rtl/ddm_lag.v || true; } && echo '$(3)'" \
	  --check "$$(RUN_CHECK) $$(LP_NEGATIVE_$(1))/result.txt 'equiv-lp-m2$(1) negative' $$(EQUIV_LP) $$(LP_NEGATIVE_$(1))/1_synth.v \
	    --golden $$(LP_GOLDEN) --design $$(LP_DESIGN) --name lp_m2_negative$(subst -,_,$(1)) --threads $$(CHECK_THREADS) --budget 120 \
	    --verdict $$(LP_NEGATIVE_$(1))/result.txt --label 'equiv-lp-m2$(1) negative'" \
	  --expect "is not equivalent to $$(LP_GOLDEN) (exit 1)" --expect "u_lag.acc_i["
endef

# The load at first misses the upper bits.
$(eval $(call lp_negative_rule,,s/^\(  assign upper_en_i = \)first | /\1/,equiv_lp_first_bad: upper_en_i without the term first))
# A borrow from the upper bits (a negative product without a carry out of bits 7:0)
# is missed.
$(eval $(call lp_negative_rule,-borrow,s/^\(  assign upper_en_i = first | \)(low_i\[8\] ^ p_i\[6\]);/\1low_i[8];/,equiv_lp_borrow_bad: upper_en_i without the XOR with p_i[6]))
