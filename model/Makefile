PYTHON ?= python3

all: rom cases test

rom:
	$(PYTHON) gen_program.py --write

cases:
	$(PYTHON) gen_cases.py

test:
	$(PYTHON) test_model.py

.PHONY: all rom cases test
