# LATE RESET FLAG ORDERING
# Release 1.3's late reset flag must take the core reset's fall before any clear can disturb a
# gated stage flop, and close the port-0 enables before the next edge, at every corner. The layout
# is given as for the other own checks (ROUTED_DEF, CORNER_SPEF, CHECK_SDC, CHECK_DIR).
RESET_ORDER_JOBS ?= 3

.PHONY: reset-order reset-order-self-test

reset-order: parasitics
	$(CHECK_PYTHON) scripts/reset_order.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--sdc '$(CHECK_SDC)' --jobs $(RESET_ORDER_JOBS) --work $(abspath $(CHECK_DIR))/reset_order

reset-order-self-test: parasitics
	$(CHECK_PYTHON) scripts/reset_order.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--sdc '$(CHECK_SDC)' --work $(abspath $(CHECK_DIR))/reset_order_self_test \
		--self-test tests/cases/reset_order_late_flag.tcl
