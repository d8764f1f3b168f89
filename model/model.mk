PYTHON ?= python3
CASES_CHECK_DIR ?= build/model/cases

.PHONY: cases cases-check

cases:
	$(PYTHON) model/make_cases.py

# regenerate into the build folder and compare with the committed files
cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/make_cases.py --out $(CASES_CHECK_DIR)
	diff -r -x README.rst $(CASES_CHECK_DIR) tests/cases
