# RESET AS DATA
# No reset may reach a flop's D pin, a macro pin or an output except through a synchronizer.
# The check must pass on the RTL and fail on the RTL with the fetch reading the APB reset
# straight from u_apb_reset_in_core.
RESET_BUILD = $(BUILD)/reset_data

.PHONY: reset-data
reset-data:
	rm -rf $(RESET_BUILD)
	mkdir -p $(RESET_BUILD)/broken
	cp -r rtl $(RESET_BUILD)/broken/rtl
	patch --fuzz=0 -d $(RESET_BUILD)/broken -p1 < tests/resets/unsynchronized_fetch.patch > $(RESET_BUILD)/broken/patch.log
	status=0; \
	$(PYTHON) tests/resets/reset_data.py --work $(RESET_BUILD)/rtl > $(RESET_BUILD)/rtl.log 2>&1 || status=1; \
	tail -2 $(RESET_BUILD)/rtl.log; \
	if $(PYTHON) tests/resets/reset_data.py --rtl $(RESET_BUILD)/broken/rtl --work $(RESET_BUILD)/broken/work \
	    > $(RESET_BUILD)/broken.log 2>&1; then \
	  echo "reset-data: FAIL, the broken RTL passes (see $(RESET_BUILD)/broken.log)"; status=1; \
	elif grep -q 'reaches pin D of flop u_block.state' $(RESET_BUILD)/broken.log; then \
	  echo "reset-data: the broken RTL fails, $$(grep -c '^FAIL  .* reaches' $(RESET_BUILD)/broken.log) reset reads"; \
	else \
	  echo "reset-data: FAIL, the broken RTL fails for another reason (see $(RESET_BUILD)/broken.log)"; status=1; \
	fi; \
	exit $$status
