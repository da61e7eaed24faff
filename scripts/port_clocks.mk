# PORT CLOCKS
# Clock arrivals of the registers fed from input ports, by unit, against the
# register that the port budgets count from, with the hold cells on their
# input cones. One session per corner, SS and FF side by side. A report, not
# a check.
PORT_CLOCKS_CORNERS ?= SS FF
PORT_CLOCKS_WORK ?= $(CHECKS_DIR)
PORT_CLOCKS_SDC ?= $(FUNC_SDC)

.PHONY: port-clocks

port-clocks:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(PORT_CLOCKS_WORK)
	@rm -f $(PORT_CLOCKS_WORK)/port_clocks_*.status
	@for corner in $(PORT_CLOCKS_CORNERS); do \
	    ( PLATFORM_DIR=$(PLATFORM_DIR) CHECK_WORK=$(PORT_CLOCKS_WORK) CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=$$corner \
	      CHECK_SDC=$(PORT_CLOCKS_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	      timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/port_clocks.tcl > $(PORT_CLOCKS_WORK)/port_clocks_$$corner.log 2>&1; \
	      echo $$? > $(PORT_CLOCKS_WORK)/port_clocks_$$corner.status ) & \
	done; wait; \
	failed=0; for corner in $(PORT_CLOCKS_CORNERS); do \
	    sed -n '/^port clocks at/,$$p' $(PORT_CLOCKS_WORK)/port_clocks_$$corner.log; \
	    if [ "$$(cat $(PORT_CLOCKS_WORK)/port_clocks_$$corner.status 2>/dev/null)" != 0 ]; then \
	        grep -m 5 '^Error\|^\[ERROR' $(PORT_CLOCKS_WORK)/port_clocks_$$corner.log; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "port-clocks: $$failed of $(words $(PORT_CLOCKS_CORNERS)) corners failed"; exit 1; fi
