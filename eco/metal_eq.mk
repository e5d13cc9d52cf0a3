# ============================================================================
# metal_eq.mk : equivalence of release 1.3's routed top
# ============================================================================

METAL_FINAL   := $(METAL_DIR)/fayette_core/final/13_final.v
RELEASE_FINAL := $(ECO_DIR)/fayette_core/final/13_final.v

.PHONY: metal-eq metal-eq-release metal-eq-selftest

# The proofs run in a make below this one, which is given each proof's
# netlist and RTL files. Neither routed netlist may be remade from there, so
# both are passed with -o, and each job folder is removed first, so that its
# job is written again from the netlist as it stands.
METAL_EQ_MAKE = $(MAKE) --no-print-directory -o $(METAL_FINAL) -o $(RELEASE_FINAL)

# ============================================================================
# Routed top against the patched RTL
# ============================================================================
metal-eq: $(METAL_RTL_FILES)
	@rm -rf $(METAL_DIR)/eq/final_fayette_core
	@$(METAL_EQ_MAKE) EQ_DIR=$(METAL_DIR)/eq EQ_FINAL_fayette_core=$(METAL_FINAL) \
	    fayette_core_RTL="$(METAL_RTL_fayette_core)" eq-final-fayette_core

# ============================================================================
# Routed top against release 1.2's RTL
# ============================================================================
# The same job is run as a sweep that pairs the registers one to one and
# lists every point that it leaves. Only the data inputs of the three bits of
# the revision field may be unequal, named as the equivalence checker prints
# them.
METAL_UNEQUAL := u_apb_regfile.u_registers.response_data[8]$$_DFF_P_:data \
                 u_apb_regfile.u_registers.response_data[9]$$_DFF_P_:data \
                 u_apb_regfile.u_registers.response_data[12]$$_DFF_P_:data

EQ_POINTS      := $(PYTHON) tools/eq_points.py
UNEQUAL_POINTS := $(PYTHON) eco/unequal_points.py $(foreach point,$(METAL_UNEQUAL),--expect '$(point)')

# $(1): folder, $(2): netlist, $(3): RTL files
define metal_points
rm -rf $(1)/final_fayette_core $(1)/sweep $(1)/points.txt && \
$(METAL_EQ_MAKE) EQ_DIR=$(1) EQ_FINAL_fayette_core=$(2) fayette_core_RTL="$(3)" \
    $(1)/final_fayette_core/job.yaml && \
$(EQ_POINTS) --job $(1)/final_fayette_core --work $(1)/sweep --list $(1)/points.txt --tool $(EQ_TOOL) > /dev/null
endef

metal-eq-release: $(ECO_RTL)
	@$(call metal_points,$(METAL_DIR)/eq_release,$(METAL_FINAL),$(ECO_RTL_fayette_core)); \
	 $(UNEQUAL_POINTS) $(METAL_DIR)/eq_release/points.txt --summary $(METAL_DIR)/eq_release/summary.txt

# ============================================================================
# Self-test of the release check
# ============================================================================
# Release 1.2's routed top against the patched RTL must give the same three
# points and pass. Against its own RTL it leaves no unequal point, and copies
# of the first list with a fourth unequal point or an undecided point, and a
# missing list, must fail.
METAL_EQ_SELFTEST := $(METAL_DIR)/eq_selftest

# $(1): case, $(2): PASS or FAIL, $(3): words that the verdict must hold
define metal_points_case
$(UNEQUAL_POINTS) $(METAL_EQ_SELFTEST)/$(1)/points.txt --summary $(METAL_EQ_SELFTEST)/$(1)/summary.txt > /dev/null; \
status=$$?; \
if [ $$status -eq $(if $(filter PASS,$(2)),0,1) ] && grep -q '^verdict *$(2) ' $(METAL_EQ_SELFTEST)/$(1)/summary.txt \
        && grep -qF '$(3)' $(METAL_EQ_SELFTEST)/$(1)/summary.txt; then \
    printf '%-10s %s\n' $(1) '$(2) as it must: $(3)' >> $(METAL_EQ_SELFTEST)/verdicts.part; \
else \
    cat $(METAL_EQ_SELFTEST)/$(1)/summary.txt; echo "$(1): expected $(2) with '$(3)'"; exit 1; \
fi
endef

metal-eq-selftest: $(METAL_RTL_FILES)
	@rm -rf $(METAL_EQ_SELFTEST)
	@mkdir -p $(METAL_EQ_SELFTEST)/fourth $(METAL_EQ_SELFTEST)/undecided $(METAL_EQ_SELFTEST)/missing
	@$(call metal_points,$(METAL_EQ_SELFTEST)/mirror,$(RELEASE_FINAL),$(METAL_RTL_fayette_core)); true
	@$(call metal_points,$(METAL_EQ_SELFTEST)/same,$(RELEASE_FINAL),$(ECO_RTL_fayette_core)); true

	@{ cat $(METAL_EQ_SELFTEST)/mirror/points.txt; \
	   sed -n 's/\[12\]/[10]/gp' $(METAL_EQ_SELFTEST)/mirror/points.txt; } > $(METAL_EQ_SELFTEST)/fourth/points.txt
	@{ cat $(METAL_EQ_SELFTEST)/mirror/points.txt; \
	   sed -n '/\[12\]/{s/^unequal  /undecided/;s/\[12\]/[13]/gp}' $(METAL_EQ_SELFTEST)/mirror/points.txt; } \
	    > $(METAL_EQ_SELFTEST)/undecided/points.txt

	@$(call metal_points_case,mirror,PASS,exactly the 3 expected points unequal)
	@$(call metal_points_case,same,FAIL,is not among the unequal points)
	@$(call metal_points_case,fourth,FAIL,unexpected unequal point)
	@$(call metal_points_case,undecided,FAIL,1 undecided point)
	@$(call metal_points_case,missing,FAIL,no points list)
	@mv $(METAL_EQ_SELFTEST)/verdicts.part $(METAL_EQ_SELFTEST)/verdicts.txt
	@cat $(METAL_EQ_SELFTEST)/verdicts.txt
