# Release 1.1 RTL changes and their tests, as patches on copies of the release 1.0 sources

ECO_BUILD         = $(abspath $(BUILD))/eco
ECO_BENCH         = scripts/bench.sh
ECO_RTL_PATCHES   = $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES    = $(sort $(wildcard eco/tb/*.patch))
ECO_DOC_PATCHES   = $(sort $(wildcard eco/doc/*.patch))
ECO_FAULT_PATCHES = $(sort $(wildcard eco/fault/*.patch))
ECO_RELEASE_DROP  = $(CURDIR)/tests/release_drop/release_drop_tb.sv
ECO_COLLISIONS    = $(CURDIR)/tests/collisions/collision_tb.sv
export BENCH_JOBS  ?= 4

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

# $(call eco_benches,FOLDER): the regular bench and the line buffer's own bench, from FOLDER/src
define eco_benches
$(ECO_BENCH) build $(1)/src $(1)/obj/d2d_tb d2d_tb
$(ECO_BENCH) build $(1)/src $(1)/obj/release_drop_tb release_drop_tb $(ECO_RELEASE_DROP)
endef

# $(call eco_collisions,FOLDER,LOG): the collision checks on FOLDER/src in the four-state simulator,
# with the exit status kept in LOG.status
define eco_collisions
$(ECO_BENCH) filelist $(1)/src $(ECO_COLLISIONS) > $(1)/collisions.f
$(call simulate,$(1)/collisions.f,collision_tb,1,+seed=1) > $(2) 2>&1; echo $$? > $(2).status; \
  grep -v 'timing check' $(2) | grep -E '^(collision [a-zA-Z]|FAIL|BENCH|run)'; true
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

# The patched line buffer without the drop's gate on the release's read enable. The line buffer's
# own bench must then stop on the assertion that no read starts in that cycle.
ECO_DROP_READ = g_sram[0].a_no_read_on_drop

eco-fault-drop-read:
	$(call eco_copy,$(ECO_BUILD)/drop-read,$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES))
	sed -i 's/(lb_release \&\& !lb_drop \&\& ready\[slot\])/(lb_release \&\& ready[slot])/' \
	  $(ECO_BUILD)/drop-read/src/rtl/stripe/d2d_line_buffer.sv
	test "$$(grep -c -F '(lb_release && ready[slot])' $(ECO_BUILD)/drop-read/src/rtl/stripe/d2d_line_buffer.sv)" -eq 1
	$(ECO_BENCH) build $(ECO_BUILD)/drop-read/src $(ECO_BUILD)/drop-read/obj/release_drop_tb release_drop_tb $(ECO_RELEASE_DROP)
	echo "release_drop_tb | | $(ECO_DROP_READ)" > $(ECO_BUILD)/drop-read/runs.txt
	$(ECO_BENCH) runs $(ECO_BUILD)/drop-read/src $(ECO_BUILD)/drop-read/obj $(ECO_BUILD)/drop-read/logs fail $(ECO_BUILD)/drop-read/runs.txt

# The patched sources with the cfg master's priority reversed, so that an APB request goes ahead of
# a sequencer request that meets it in the same cycle. It passes when repair_race and the
# collision checks both fail on the REPAIR case and on nothing else.
ECO_FAULT_RACE      = the sequencer's value stays after an APB write that met it
ECO_FAULT_COLLISION = APB write to REPAIR against the sequencer's: APB request 0 cycles after the sequencer's

eco-fault-repair: SIM_TIMESCALE = 1ns/1ps
eco-fault-repair:
	$(call eco_copy,$(ECO_BUILD)/fault,$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(ECO_FAULT_PATCHES))
	$(ECO_BENCH) build $(ECO_BUILD)/fault/src $(ECO_BUILD)/fault/obj/d2d_tb d2d_tb
	echo "d2d_tb | +test=repair_race | $(ECO_FAULT_RACE)" > $(ECO_BUILD)/fault/runs.txt
	$(ECO_BENCH) runs $(ECO_BUILD)/fault/src $(ECO_BUILD)/fault/obj $(ECO_BUILD)/fault/logs fail $(ECO_BUILD)/fault/runs.txt
	! grep '^FAIL' $(ECO_BUILD)/fault/logs/d2d_tb_repair_race.log | grep -v -F "$(ECO_FAULT_RACE)"
	$(call eco_collisions,$(ECO_BUILD)/fault,$(ECO_BUILD)/fault/collisions.log)
	test "$$(cat $(ECO_BUILD)/fault/collisions.log.status)" -ne 0 || ! grep -q '^BENCH PASS' $(ECO_BUILD)/fault/collisions.log
	grep -q -F "$(ECO_FAULT_COLLISION)" $(ECO_BUILD)/fault/collisions.log
	! grep '^FAIL' $(ECO_BUILD)/fault/collisions.log | grep -v -F "$(ECO_FAULT_COLLISION)"
	@echo "eco-fault-repair: the reversed REPAIR priority is caught by repair_race and by the collision checks"

# The collision checks on the patched sources
eco-collision-test: SIM_TIMESCALE = 1ns/1ps
eco-collision-test:
	$(call eco_copy,$(ECO_BUILD)/collisions,$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES))
	$(call eco_collisions,$(ECO_BUILD)/collisions,$(ECO_BUILD)/collisions/collisions.log)
	test "$$(cat $(ECO_BUILD)/collisions/collisions.log.status)" -eq 0
	grep -q '^BENCH PASS' $(ECO_BUILD)/collisions/collisions.log

# Every run of eco-rtl-test in the four-state simulator, on the same patched copy. SIM_TIMESCALE is
# left empty, so the time scale comes from the testbench's own declaration.
ECO_FOUR_STATE = $(ECO_BUILD)/four-state

eco-four-state-test: SIM_TIMESCALE =
eco-four-state-test:
	$(call eco_copy,$(ECO_FOUR_STATE),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(ECO_DOC_PATCHES))
	mkdir -p $(ECO_FOUR_STATE)/obj
	$(ECO_BENCH) filelist $(ECO_FOUR_STATE)/src > $(ECO_FOUR_STATE)/obj/d2d_tb.f
	$(ECO_BENCH) filelist $(ECO_FOUR_STATE)/src $(ECO_RELEASE_DROP) > $(ECO_FOUR_STATE)/obj/release_drop_tb.f
	{ grep -v '^#' eco/runs.txt; $(ECO_BENCH) regular $(ECO_FOUR_STATE)/src; } > $(ECO_FOUR_STATE)/runs.txt
	$(ECO_BENCH) runs $(ECO_FOUR_STATE)/src $(ECO_FOUR_STATE)/obj $(ECO_FOUR_STATE)/logs pass $(ECO_FOUR_STATE)/runs.txt \
	  '$(call simulate,{files},{top},{seed},{args})'

.PHONY: eco-rtl-test eco-rtl-fail eco-fault-drop-read eco-fault-repair eco-collision-test eco-four-state-test

# Release 1.1 layout: the functional ECO on the routed databases of release 1.0
#
# The base is rebuilt from release 1.0's own commit, in a clone with its history, at the thread
# count that its layout was made with, and must equal that layout by the sums in eco/base.sha256.
# The RTL patches are applied to a copy, both levels of the copy are synthesized, and the gate-level
# patch of each level is derived from the two syntheses and applied to the routed base. The
# partition comes first: the top's ECO reads its views.
RELEASE_1_0      := 0b5121f286e41bfb0bd66682772d154590213f9c
ECO_LAYOUT       := $(abspath $(BUILD))/eco-layout
ECO_BASE         := $(ECO_LAYOUT)/base
ECO_BASE_BUILD   := $(ECO_BASE)/build
ECO_BASE_THREADS := 8
ECO_SOURCES      := $(ECO_LAYOUT)/src
ECO_SYNTH        := $(ECO_LAYOUT)/synth
ECO_SPARE_TCL    ?= $(wildcard $(CURDIR)/flow/scripts/spare_cells.tcl)
KIT_LIBS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_STRIPE_LIBS   = $(CELL_LIB_SLOW) $(SRAM_256X48_LIB_SLOW)
ECO_TOP_LIBS      = $(CELL_LIB_SLOW) $(SRAM_256X32_LIB_SLOW) $(ECO_BASE_BUILD)/d2d_stripe/views/d2d_stripe_slow.lib

eco-base:
	@if [ -f $(ECO_BASE)/base.ok ] && (cd $(ECO_BASE_BUILD) && sha256sum --quiet -c $(CURDIR)/eco/base.sha256); then \
	  echo "release 1.0 base: built and equal to its recorded sums"; \
	else \
	  rm -rf $(ECO_BASE) && mkdir -p $(ECO_BASE) \
	  && git clone --quiet --no-local $(CURDIR) $(ECO_BASE)/src \
	  && git -C $(ECO_BASE)/src checkout --quiet $(RELEASE_1_0) \
	  && MAKEFLAGS= $(MAKE) -C $(ECO_BASE)/src gds abstract-stripe BUILD=$(ECO_BASE_BUILD) THREADS=$(ECO_BASE_THREADS) \
	    > $(ECO_BASE)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_BASE)/build.log; echo "FAIL release 1.0 does not build from commit $(RELEASE_1_0)"; exit 1; }; \
	  (cd $(ECO_BASE_BUILD) && sha256sum -c $(CURDIR)/eco/base.sha256) \
	  || { echo "FAIL the rebuilt base differs from release 1.0"; exit 1; }; \
	  touch $(ECO_BASE)/base.ok; \
	fi

# the patched copy and its synthesis
ECO_SYNTH_INPUTS = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.sv designs/*.json doc/*.rst)) $(ECO_RTL_PATCHES) \
  $(ECO_TB_PATCHES) $(ECO_DOC_PATCHES) tools/synth.tcl scripts/eco_design.py eco/base.sha256

eco-synth: eco-base
	@{ sha256sum $(ECO_SYNTH_INPUTS); echo "threads $(THREADS)"; } > $(ECO_LAYOUT)/synth.stamp.new
	@if [ -f $(ECO_SYNTH)/d2d_rx/d2d_rx.v ] && cmp -s $(ECO_LAYOUT)/synth.stamp.new $(ECO_LAYOUT)/synth.stamp; then \
	  echo "patched copy and its synthesis: inputs unchanged"; rm -f $(ECO_LAYOUT)/synth.stamp.new; \
	else \
	  rm -f $(ECO_LAYOUT)/synth.stamp; \
	  $(MAKE) --no-print-directory eco-synth-run && mv $(ECO_LAYOUT)/synth.stamp.new $(ECO_LAYOUT)/synth.stamp; \
	fi

eco-synth-run:
	$(call eco_copy,$(ECO_LAYOUT),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(ECO_DOC_PATCHES))
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/eco_design.py $(ECO_SOURCES)/designs/$$level.json $(ECO_SOURCES) \
	    $(patsubst $(CURDIR)/%,%,$(ECO_SOURCES)) $(ECO_LAYOUT)/designs/$$level.json || exit 1; \
	done
	$(call synthesize,d2d_stripe,$(ECO_SYNTH)/d2d_stripe,$(ECO_SOURCES)/rtl,)
	$(call synthesize,d2d_rx,$(ECO_SYNTH)/d2d_rx,$(ECO_SOURCES)/rtl,$(ECO_BASE_BUILD)/d2d_stripe/views/d2d_stripe_slow.lib)

# $(call eco_flow,LEVEL): the stock flow in the ECO's own work folder of a level
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOME)/$(1)/config.mk DESIGN_HOME=$(LAYOUT_HOME) \
  WORK_HOME=$(ECO_LAYOUT)/$(1)/orfs OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(ECO_BASE_BUILD)/$(1)/synth/$(1).v VERILOG_FILES=$(ECO_BASE_BUILD)/$(1)/synth/$(1).v \
  SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc FUNC_SDC=$(CURDIR)/constraints/$(1).func.sdc \
  SHIFT_SDC=$(CURDIR)/constraints/$(1).shift.sdc
eco_results = $(ECO_LAYOUT)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
eco_reports = $(ECO_LAYOUT)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base

# $(call eco_timing,LEVEL,FROM,TO): a round of timing on the sign-off command's parasitics of the
# database in FROM, and repair of what the sign-off command's timing finds missing
ECO_SPEF = $(ECO_LAYOUT)/$(1)/$(2).parasitics/parasitics
define eco_timing
	signoff run signoff/$(1)_eco.toml --only parasitics,slack,electrical -D stage=$(2) -j $(THREADS) \
	  --out $(ECO_LAYOUT)/$(1)/$(2).parasitics > $(ECO_LAYOUT)/$(1)/$(2).parasitics.log 2>&1; \
	grep -q '^SIGNOFF' $(ECO_LAYOUT)/$(1)/$(2).parasitics.log \
	  || { tail -n 20 $(ECO_LAYOUT)/$(1)/$(2).parasitics.log; echo "FAIL no verdict on $(1) $(2)"; exit 1; }
	grep -q '^PASS  parasitics' $(ECO_LAYOUT)/$(1)/$(2).parasitics.log \
	  || { tail -n 20 $(ECO_LAYOUT)/$(1)/$(2).parasitics.log; echo "FAIL no parasitics of $(1) $(2)"; exit 1; }
	mkdir -p $(ECO_LAYOUT)/$(1)/$(3)
	log=$(ECO_LAYOUT)/$(1)/$(2).parasitics.log; repairs=""; \
	grep -q -E '^ +fail [a-z_]*(setup|recovery)/' $$log && repairs="$$repairs setup"; \
	grep -q -E '^ +fail [a-z_]*(hold|removal)/' $$log && repairs="$$repairs hold"; \
	if grep -q -E '^FAIL +slack' $$log && [ -z "$$repairs" ]; then \
	  grep -E '^ +fail' $$log; echo "FAIL a slack miss of $(1) that no repair here covers"; exit 1; fi; \
	grep -q -E '^FAIL +electrical' $$log && repairs="$$repairs design"; \
	set -o pipefail; $(call eco_flow,$(1)) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=eco_$(3) ECO_INPUT=$(ECO_LAYOUT)/$(1)/$(2)/$(1).odb ECO_REPAIR="$$repairs" \
	  ECO_BASE_CELLS=$(ECO_LAYOUT)/$(1)/eco/$(1).base.txt \
	  ECO_SPEF_SLOW=$(call ECO_SPEF,$(1),$(2))/slow_1p08V_125C.spef ECO_SPEF_FAST=$(call ECO_SPEF,$(1),$(2))/fast_1p32V_m40C.spef \
	  ECO_OUTPUT=$(ECO_LAYOUT)/$(1)/$(3)/$(1).odb ECO_REPORT=$(ECO_LAYOUT)/$(1)/$(3)/$(1).rpt \
	  2>&1 | tee $(ECO_LAYOUT)/$(1)/$(3)/$(1).log
	grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF' $(ECO_LAYOUT)/$(1)/$(2).parasitics.log >> $(ECO_LAYOUT)/$(1)/$(3)/$(1).rpt
endef

# $(call eco_level,LEVEL,LIBS): patch, routed ECO, final database, netlist, DEF and GDS of one level
define eco_level
	rm -rf $(ECO_LAYOUT)/$(1)
	mkdir -p $(ECO_LAYOUT)/$(1)/patch $(ECO_LAYOUT)/$(1)/eco $(ECO_LAYOUT)/$(1)/final $(call eco_results,$(1))
	$(PYTHON_EXE) scripts/eco_patch.py $(ECO_BASE_BUILD)/$(1)/synth/$(1).v $(ECO_SYNTH)/$(1)/$(1).v \
	  $(ECO_BASE_BUILD)/$(1)/final/$(1).v $(ECO_LAYOUT)/$(1)/patch/$(1).patch.tcl $(ECO_LAYOUT)/$(1)/patch/$(1).patch.rpt \
	  $(ECO_LAYOUT)/$(1)/patch $(2)
	$(PYTHON_EXE) scripts/eco_frozen.py $(1) $(ECO_LAYOUT)/$(1)/patch/removed.txt $(ECO_LAYOUT)/$(1)/patch/$(1)_eco.frozen.toml
	diff signoff/$(1)_eco.frozen.toml $(ECO_LAYOUT)/$(1)/patch/$(1)_eco.frozen.toml \
	  || { echo "FAIL signoff/$(1)_eco.frozen.toml does not follow the patch: take it from $(ECO_LAYOUT)/$(1)/patch"; exit 1; }
	set -o pipefail; $(call eco_flow,$(1)) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/eco_function.tcl \
	  RUN_LOG_NAME_STEM=eco_function ECO_BASE=$(ECO_BASE_BUILD)/$(1)/final/$(1).odb \
	  ECO_PATCH=$(ECO_LAYOUT)/$(1)/patch/$(1).patch.tcl ECO_SPARES=$(ECO_SPARE_TCL) \
	  ECO_OUTPUT=$(ECO_LAYOUT)/$(1)/eco/$(1).odb ECO_REPORT=$(ECO_LAYOUT)/$(1)/eco/$(1).rpt \
	  2>&1 | tee $(ECO_LAYOUT)/$(1)/eco/$(1).log
	$(call eco_timing,$(1),eco,timing)
	$(call eco_timing,$(1),timing,timing2)
	$(call eco_timing,$(1),timing2,timing3)
	signoff run signoff/$(1)_eco.toml --only parasitics,slack,electrical -D stage=timing3 -j $(THREADS) \
	  --out $(ECO_LAYOUT)/$(1)/timing3.parasitics > $(ECO_LAYOUT)/$(1)/timing3.parasitics.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR) |^ +fail ' $(ECO_LAYOUT)/$(1)/timing3.parasitics.log; \
	    echo "FAIL $(1) still misses after the last timing round"; exit 1; }
	cp $(ECO_LAYOUT)/$(1)/timing3/$(1).odb $(call eco_results,$(1))/5_route.odb
	mkdir -p $(ECO_LAYOUT)/$(1)/place
	cp $(ECO_BASE_BUILD)/$(1)/place/$(1).log $(ECO_LAYOUT)/$(1)/place/$(1).log
	cp $(ECO_BASE_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/5_route.sdc $(call eco_results,$(1))/5_route.sdc
	set -o pipefail; $(call eco_flow,$(1)) do-finish 2>&1 | tee $(ECO_LAYOUT)/$(1)/final/$(1).log
	cp $(call eco_results,$(1))/6_final.def $(ECO_LAYOUT)/$(1)/final/$(1).def
	cp $(call eco_results,$(1))/6_final.v $(ECO_LAYOUT)/$(1)/final/$(1).v
	cp $(call eco_results,$(1))/6_final.odb $(ECO_LAYOUT)/$(1)/final/$(1).odb
	cp $(call eco_reports,$(1))/6_final_timing.rpt $(ECO_LAYOUT)/$(1)/final/$(1).timing.rpt
	set -o pipefail; $(call eco_flow,$(1)) do-gds 2>&1 | tee $(ECO_LAYOUT)/$(1)/final/$(1).gds.log
	cp $(call eco_results,$(1))/6_final.gds $(ECO_LAYOUT)/$(1)/final/$(1).gds
endef

# A level is built again only when the content of its inputs changes: the stamp beside its GDS holds
# their sums.
ECO_STAGE_INPUTS = eco/base.sha256 $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(ECO_DOC_PATCHES) tools/synth.tcl \
  scripts/eco_patch.py scripts/eco_design.py $(LAYOUT_HOME)/scripts/eco_function.tcl \
  $(LAYOUT_HOME)/scripts/eco_timing.tcl $(LAYOUT_HOME)/scripts/eco_common.tcl $(LAYOUT_HOME)/scripts/modes.tcl $(ECO_SPARE_TCL) eco/eco.mk \
  $(LAYOUT_HOME)/$(1)/config.mk signoff/$(1)_eco.toml signoff/$(1)_eco.frozen.toml scripts/eco_frozen.py
eco_stamp = { sha256sum $(call ECO_STAGE_INPUTS,$(1)) $(2) | sed 's|  $(CURDIR)/|  |'; echo "threads $(THREADS)"; \
  echo "tool $$($(LAYOUT_EXE) -version 2>&1 | head -n 1)"; }
# $(call eco_if_changed,LEVEL,MORE_INPUTS,RECIPE_TARGET)
define eco_if_changed
	@mkdir -p $(ECO_LAYOUT)
	@$(call eco_stamp,$(1),$(2)) > $(ECO_LAYOUT)/$(1).stamp.new
	@if [ -f $(ECO_LAYOUT)/$(1)/final/$(1).gds ] && cmp -s $(ECO_LAYOUT)/$(1).stamp.new $(ECO_LAYOUT)/$(1).stamp; then \
	  echo "$(1) ECO: inputs unchanged"; rm -f $(ECO_LAYOUT)/$(1).stamp.new; \
	else \
	  rm -f $(ECO_LAYOUT)/$(1).stamp; \
	  $(MAKE) --no-print-directory $(3) && mv $(ECO_LAYOUT)/$(1).stamp.new $(ECO_LAYOUT)/$(1).stamp; \
	fi
endef

eco-layout-stripe: eco-synth
	$(call eco_if_changed,d2d_stripe,,eco-layout-stripe-run)

eco-layout-top: eco-layout-stripe
	$(call eco_if_changed,d2d_rx,$(ECO_LAYOUT)/d2d_stripe/views/d2d_stripe_slow.lib $(ECO_LAYOUT)/d2d_stripe/views/d2d_stripe_fast.lib,eco-layout-top-run)

eco-layout-stripe-run:
	$(call eco_level,d2d_stripe,$(ECO_STRIPE_LIBS))
	rm -rf $(ECO_LAYOUT)/d2d_stripe/views
	for corner in slow typ fast; do \
	  $(call eco_flow,d2d_stripe) run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(ECO_LAYOUT)/d2d_stripe/views || exit 1; \
	done

eco-layout-top-run:
	$(call eco_level,d2d_rx,$(ECO_TOP_LIBS))

eco-layout: eco-layout-top

# The final netlists against the patched RTL
eco-equivalence: eco-layout
	$(call equivalence_check,d2d_stripe,$(ECO_LAYOUT)/d2d_stripe/final/d2d_stripe.v,$(ECO_SYNTH)/d2d_stripe/stages,\
	  $(ECO_LAYOUT)/d2d_stripe/equivalence,$(ECO_STRIPE_LIBS),\
	  $$(ls $(ECO_SOURCES)/rtl/common/*.sv $(ECO_SOURCES)/rtl/stripe/*.sv | sort))
	$(call equivalence_check,d2d_rx,$(ECO_LAYOUT)/d2d_rx/final/d2d_rx.v,$(ECO_SYNTH)/d2d_rx/stages,\
	  $(ECO_LAYOUT)/d2d_rx/equivalence,$(CELL_LIB_SLOW) $(SRAM_256X32_LIB_SLOW),\
	  $$(ls $(ECO_SOURCES)/rtl/common/*.sv $(ECO_SOURCES)/rtl/top/*.sv | sort) $(ECO_SOURCES)/rtl/stripe/d2d_stripe.sv)

# The project's own checks on the ECO's layouts: flat timing and the clock report on the sign-off
# command's parasitics of the ECO configurations, the scan shift, the reset check with the patched RTL
# files in place of the frozen ones, and the SRAM wells
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory eco-own-checks-run

eco-own-checks-run:
	@failed=0; \
	for check in flat-timing clock-report scan-shift reset-check-gates; do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_LAYOUT) SIGNOFF_CONFIG_SUFFIX=_eco \
	    || { failed=1; echo "ECO check $$check failed"; }; \
	done; \
	for level in d2d_stripe d2d_rx; do \
	  folders="rtl/common rtl/stripe"; [ $$level = d2d_rx ] && folders="$$folders rtl/top"; \
	  swaps=$$(for folder in $$folders; do for file in $$folder/*.sv; do \
	    cmp -s $$file $(ECO_SOURCES)/$$file || echo "--swap $$file=$(ECO_SOURCES)/$$file"; done; done); \
	  echo "reset check of $$level with $$swaps"; \
	  $(RESET_CHECK) $$level --build $(ECO_LAYOUT)/dft/reset/rtl_$$level $$swaps \
	    || { failed=1; echo "ECO check reset of the $$level RTL failed"; }; \
	done; \
	$(PYTHON_EXE) scripts/sram_wells.py $(ECO_LAYOUT)/d2d_rx/final/d2d_rx.gds $(ECO_LAYOUT)/sram_wells || failed=1; \
	$(PYTHON_EXE) scripts/check_spares.py $(ECO_LAYOUT)/d2d_stripe/final/d2d_stripe.def $(KIT_LEF) \
	  $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef || failed=1; \
	$(PYTHON_EXE) scripts/check_spares.py $(ECO_LAYOUT)/d2d_rx/final/d2d_rx.def $(KIT_LEF) \
	  $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(ECO_LAYOUT)/d2d_stripe/views/d2d_stripe.lef \
	  || failed=1; \
	test $$failed -eq 0

# Sign-off of release 1.1: a whole run of each level's ECO configuration, partition first, then the
# project's own checks
eco-signoff: eco-layout eco-equivalence
	@failed=0; \
	signoff run signoff/d2d_stripe_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/d2d_rx_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory eco-own-checks || failed=1; \
	test $$failed -eq 0

.PHONY: eco-base eco-synth eco-synth-run eco-layout eco-layout-stripe eco-layout-top eco-layout-stripe-run eco-layout-top-run eco-equivalence eco-own-checks eco-own-checks-run eco-signoff

# The ECO's own checks, each seen to fail on a bad input: base sums with one sum changed, a patch
# that names a cell the base lacks, two syntheses whose registers differ, and a [frozen] table that
# no longer follows the patch
ECO_FUNCTION_SELFTEST := $(ECO_LAYOUT)/selftest

eco-function-selftest:
	test -f $(ECO_LAYOUT)/d2d_stripe/patch/d2d_stripe_eco.frozen.toml || { echo "FAIL make eco-layout first"; exit 1; }
	rm -rf $(ECO_FUNCTION_SELFTEST)
	mkdir -p $(ECO_FUNCTION_SELFTEST)/function
	sed '0,/^[0-9a-f]/ s/^./0/' eco/base.sha256 > $(ECO_FUNCTION_SELFTEST)/base.sha256
	! cmp -s eco/base.sha256 $(ECO_FUNCTION_SELFTEST)/base.sha256
	! (cd $(ECO_BASE_BUILD) && sha256sum --quiet -c $(ECO_FUNCTION_SELFTEST)/base.sha256)
	echo "eco_remove {no_such_cell}" > $(ECO_FUNCTION_SELFTEST)/missing.patch.tcl
	! $(call eco_flow,d2d_stripe) WORK_HOME=$(ECO_FUNCTION_SELFTEST)/orfs run RUN_SCRIPT=$(LAYOUT_HOME)/scripts/eco_function.tcl \
	  RUN_LOG_NAME_STEM=eco_selftest ECO_BASE=$(ECO_BASE_BUILD)/d2d_stripe/final/d2d_stripe.odb \
	  ECO_PATCH=$(ECO_FUNCTION_SELFTEST)/missing.patch.tcl ECO_SPARES= ECO_OUTPUT=$(ECO_FUNCTION_SELFTEST)/function/d2d_stripe.odb \
	  ECO_REPORT=$(ECO_FUNCTION_SELFTEST)/function/d2d_stripe.rpt > $(ECO_FUNCTION_SELFTEST)/function.log 2>&1
	grep '^FAIL the patch names cell no_such_cell' $(ECO_FUNCTION_SELFTEST)/function/d2d_stripe.rpt
	sed '0,/lb_busy\$$_DFF/ s/lb_busy\$$_DFF/lb_idle$$_DFF/' $(ECO_SYNTH)/d2d_stripe/d2d_stripe.v > $(ECO_FUNCTION_SELFTEST)/renamed.v
	! cmp -s $(ECO_SYNTH)/d2d_stripe/d2d_stripe.v $(ECO_FUNCTION_SELFTEST)/renamed.v
	! $(PYTHON_EXE) scripts/eco_patch.py $(ECO_BASE_BUILD)/d2d_stripe/synth/d2d_stripe.v $(ECO_FUNCTION_SELFTEST)/renamed.v \
	  $(ECO_BASE_BUILD)/d2d_stripe/final/d2d_stripe.v $(ECO_FUNCTION_SELFTEST)/renamed.patch.tcl $(ECO_FUNCTION_SELFTEST)/renamed.rpt \
	  $(ECO_FUNCTION_SELFTEST) $(ECO_STRIPE_LIBS) > $(ECO_FUNCTION_SELFTEST)/renamed.log 2>&1
	grep 'differ in registers' $(ECO_FUNCTION_SELFTEST)/renamed.log
	sed '/^  "spare_\*",$$/d' signoff/d2d_stripe_eco.frozen.toml > $(ECO_FUNCTION_SELFTEST)/frozen.toml
	! diff -q $(ECO_FUNCTION_SELFTEST)/frozen.toml $(ECO_LAYOUT)/d2d_stripe/patch/d2d_stripe_eco.frozen.toml
	@echo "ECO self-test: the four bad inputs failed as they should"

.PHONY: eco-function-selftest

# The picture of the release 1.1 die in doc/, generated by this rule from the ECO's top DEF and committed
eco-picture:
	$(call eco_flow,d2d_rx) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_release \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $(OPENROAD)" PICTURE_WIDTH=1056 \
	  PICTURE_DEF=$(ECO_LAYOUT)/d2d_rx/final/d2d_rx.def PICTURE=$(CURDIR)/doc/layout-1.1.png
	test -s doc/layout-1.1.png

.PHONY: eco-picture
