# Python model targets

PYTHON ?= python3

.PHONY: corpus model-test cycle-model

corpus:
	$(PYTHON) model/corpus.py

model-test:
	$(PYTHON) -m pytest -v tests/test_model.py

cycle-model:
	$(PYTHON) model/cycle_model.py
