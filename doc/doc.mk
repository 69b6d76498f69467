# Tables in the documents that are generated from committed files

doc/integration/partition_pins.rst: flow/port/pin_order.csv scripts/pin_order.py
	$(PYTHON_EXE) scripts/pin_order.py table flow/port/pin_order.csv $@

doc-pins: doc/integration/partition_pins.rst

.PHONY: doc-pins
