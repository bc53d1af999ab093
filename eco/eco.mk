# Release 1.1 RTL changes and their tests, as patches on copies of the release 1.0 sources

ECO_BUILD         = $(abspath $(BUILD))/eco
ECO_BENCH         = eco/bench.sh
ECO_RTL_PATCHES   = $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES    = $(sort $(wildcard eco/tb/*.patch))
ECO_DOC_PATCHES   = $(sort $(wildcard eco/doc/*.patch))
export ECO_JOBS  ?= 4

# $(call eco_copy,FOLDER,PATCHES): rtl/, tb/, designs/ and doc/ copied into FOLDER/src, and the
# patches applied there in order. A patch that does not apply exactly stops the make.
define eco_copy
rm -rf $(1)/src $(1)/logs
mkdir -p $(1)/src
cp -r rtl tb designs doc $(1)/src
@for patch in $(2); do \
  echo "patch -p1 < $$patch"; \
  patch -d $(1)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(1)/patch.log 2>&1 \
    || { cat $(1)/patch.log; echo "$$patch does not apply"; exit 1; }; \
done
endef

# $(call eco_benches,FOLDER): the regular bench, from FOLDER/src
define eco_benches
$(ECO_BENCH) build $(1)/src $(1)/obj/d2d_tb d2d_tb
endef

# Every patch, then the runs they add and every regular run
eco-rtl-test:
	$(call eco_copy,$(ECO_BUILD),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(ECO_DOC_PATCHES))
	$(call eco_benches,$(ECO_BUILD))
	{ grep -v '^#' eco/runs.txt; $(ECO_BENCH) regular $(ECO_BUILD)/src; } > $(ECO_BUILD)/runs.txt
	$(ECO_BENCH) runs $(ECO_BUILD)/src $(ECO_BUILD)/obj $(ECO_BUILD)/logs pass $(ECO_BUILD)/runs.txt

# The runs that the changes add, with the patched testbench on the release 1.0 RTL: each fails
# with the failure that eco/runs.txt gives, or passes where it gives none
eco-rtl-fail:
	$(call eco_copy,$(ECO_BUILD)/release-1.0,$(ECO_TB_PATCHES))
	$(call eco_benches,$(ECO_BUILD)/release-1.0)
	$(ECO_BENCH) runs $(ECO_BUILD)/release-1.0/src $(ECO_BUILD)/release-1.0/obj $(ECO_BUILD)/release-1.0/logs fail eco/runs.txt

.PHONY: eco-rtl-test eco-rtl-fail
