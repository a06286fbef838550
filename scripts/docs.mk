# documents generated from the layout

PIN_TABLE = doc/pins.rst
TOP_FINAL_DEF = $(TOP_FINAL_DIR)/$(TOP).def

.PHONY: pin-table

# Always written afresh, since a checked-out table can be newer than the DEF it no longer
# matches. The comment in the table names the DEF as it lies under build/.
pin-table: $(TOP_FINAL_DEF)
	$(PYTHON) scripts/pin_table.py $< --out $(PIN_TABLE) --name $(patsubst $(BUILD)/%,build/%,$<)
