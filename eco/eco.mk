# Release 1.1 RTL changes and their tests, as patches on copies of the release 1.0 sources

ECO_BUILD         = $(abspath $(BUILD))/eco
ECO_BENCH         = eco/bench.sh
ECO_RTL_PATCHES   = $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES    = $(sort $(wildcard eco/tb/*.patch))
ECO_DOC_PATCHES   = $(sort $(wildcard eco/doc/*.patch))
ECO_FAULT_PATCHES = $(sort $(wildcard eco/fault/*.patch))
ECO_RELEASE_DROP  = $(CURDIR)/tests/release_drop/release_drop_tb.sv
ECO_COLLISIONS    = $(CURDIR)/tests/collisions/collision_tb.sv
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
