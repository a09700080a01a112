MODEL_PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model model-fault

model:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/cases.py --out tests/cases
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/selftest.py --cases tests/cases

# passes only when the self-test runs to its summary and reports failures
model-fault:
	@mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/selftest.py --cases tests/cases --fault > $(MODEL_BUILD)/fault.log; \
	status=$$?; \
	summary=$$(tail -n 1 $(MODEL_BUILD)/fault.log); \
	echo "$$summary"; \
	if [ $$status -ne 1 ] || ! echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, [1-9][0-9]* failed$$'; then \
	  echo "model-fault: the self-test did not fail as expected with --fault"; \
	  exit 1; \
	fi
