PYTHON ?= /usr/bin/python3

cases:
	$(PYTHON) make_cases.py

check:
	$(PYTHON) make_cases.py --check
	$(PYTHON) ../tests/engine/make_vectors.py --check
	$(PYTHON) decode_case.py

.PHONY: cases check
