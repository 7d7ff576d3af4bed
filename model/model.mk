MODEL_PYTHON ?= python3

.PHONY: model-test cases model-demo model-drift-study model-gains

model-test:
	$(MODEL_PYTHON) -m unittest -v tests.test_model

cases:
	$(MODEL_PYTHON) model/gen_cases.py --release 1.4

model-demo:
	$(MODEL_PYTHON) model/demo.py

model-drift-study:
	$(MODEL_PYTHON) model/drift_study.py --processes 8

model-gains:
	$(MODEL_PYTHON) model/drift_study.py --gains --processes 8
