MODEL_PYTHON ?= python3

.PHONY: model-test cases model-demo

model-test:
	$(MODEL_PYTHON) -m unittest -v tests.test_model

cases:
	$(MODEL_PYTHON) model/gen_cases.py

model-demo:
	$(MODEL_PYTHON) model/demo.py
