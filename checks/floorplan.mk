FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

.PHONY: floorplan-check floorplan-cases

floorplan-check: $(BUILD)/place.def
	$(ROUTER) -exit checks/floorplan_check.tcl

# each case spoils the placed design in one way, and the check must fail on that item
floorplan-cases: $(BUILD)/place.def
	@for case in $(FLOORPLAN_CASES); do \
	  item=$$(sed -n 's/^# expected: //p' $$case); \
	  log=$(BUILD)/$$(basename $$case .tcl).log; \
	  if PUFFIN_CHECK_CASE=$$case $(ROUTER) -exit checks/floorplan_check.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a spoilt design"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $$log || { echo "$$case: no failure of $$item in $$log"; exit 1; }; \
	  echo "$$case: fails $$item"; \
	done
