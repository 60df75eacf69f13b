.PHONY: check-reset-x check-reset-x-cases check-scan-shift check-scan-shift-cases

# four-state reset of the top's RTL: no output unknown once every reset has run its minimum length
RESET_X_DESIGN ?= designs/drv_top.json
RESET_X_REPLACE ?=

check-reset-x:
	bash checks/reset_x.sh $(RESET_X_DESIGN) $(RESET_X_REPLACE)

# each bad input must fail on an unknown output, not on a compile or run problem, where the design passes
check-reset-x-cases: check-reset-x
	@for case in tests/cases/reset_x_*.sv; do \
	  RESET_X_OUT=build/checks/reset_x/$$(basename $$case .sv) bash checks/reset_x.sh $(RESET_X_DESIGN) $(RESET_X_REPLACE) $$case; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$case: failed as it must"; \
	  else echo "$$case: exit $$status, where an unknown output must fail it"; exit 1; fi; \
	done

# scan shift through every chain of a level's stitched netlist; the top needs the lane's too
scan_levels = $(if $(filter drv_top,$(LEVEL)),drv_top drv_lane,drv_lane)

check-scan-shift: $(foreach level,$(scan_levels),build/$(level)/5_gpl.odb)
	bash checks/scan_shift.sh $(or $(LEVEL),drv_lane)

# each bad input must fail on a chain, where the lane's own netlist passes
check-scan-shift-cases: build/drv_lane/5_gpl.odb
	bash checks/scan_shift.sh drv_lane
	@for case in tests/cases/scan_shift_*.tcl; do \
	  SCAN_SHIFT_OUT=build/checks/scan_shift/$$(basename $$case .tcl) bash checks/scan_shift.sh drv_lane $$case; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$case: failed as it must"; \
	  else echo "$$case: exit $$status, where a chain miss must fail it"; exit 1; fi; \
	done

.PHONY: check-flat-timing check-flat-timing-cases check-level-targets check-level-targets-cases signoff-checks

# flat timing of the top with its four lanes, from both levels' sign-off runs, in every mode at SS, FF and TT
check-flat-timing:
	bash checks/flat_timing.sh

# each bad input must fail its own item where the sign-off runs pass it, in func at SS or in the sessions that the case names
check-flat-timing-cases:
	bash checks/run_cases.sh flat_timing

# utilization, SLVT share and channels of both levels' final databases
check-level-targets:
	bash checks/level_targets.sh

check-level-targets-cases:
	bash checks/run_cases.sh level_targets

# the project's own checks of the signed-off levels, run after the sign-off command at both levels
signoff-checks: check-flat-timing check-level-targets check-flat-timing-cases check-level-targets-cases

# the proof of the two-cycle path from the register port's address into the tables (sdc/drv_top.tcl), and its
# bad input, which must fail the proof
.PHONY: check-table-address check-table-address-cases
check-table-address:
	bash checks/table_address.sh

check-table-address-cases: check-table-address
	@for case in tests/cases/table_address_*.sed; do \
	  TABLE_ADDRESS_OUT=build/checks/table_address_cases/$$(basename $$case .sed) bash checks/table_address.sh $$case; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: the proof did not fail (status $$status)"; exit 1; fi; \
	  echo "$$case: failed as it must"; \
	done


# the output fifo's slots at every FIFO_FILL value, with a delay on the write pointer ahead of its synchronizer
# and lclk at several phases against core_clk; REGS_RTL names another register source
.PHONY: check-fifo-slots check-fifo-slots-cases
check-fifo-slots:
	bash checks/fifo_slots.sh

# each bad input must fail on a word read, not on a compile or run problem, where the design passes
check-fifo-slots-cases: check-fifo-slots
	@for case in tests/cases/fifo_slots_*.sv; do \
	  FIFO_SLOTS_OUT=build/checks/fifo_slots/$$(basename $$case .sv) bash checks/fifo_slots.sh $$case; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$case: failed as it must"; \
	  else echo "$$case: exit $$status, where a word read out of order or time must fail it"; exit 1; fi; \
	done
