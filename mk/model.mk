# Reference model and test cases

MODEL_BUILD := $(BUILD)/model
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 RFD_BUILD=$(MODEL_BUILD)

.PHONY: model-test vectors vectors-check

model-test:
	$(MODEL_ENV) $(PYTHON) model/test_model.py

vectors:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py tests/cases

# Count untracked files as a difference, since git diff skips them
vectors-check: vectors
	git diff --exit-code --stat -- tests/cases
	@untracked="$$(git ls-files --others --exclude-standard -- tests/cases)"; \
	if [ -n "$$untracked" ]; then echo "not committed:"; echo "$$untracked" | head -20; exit 1; fi
	@echo "vectors-check: tests/cases matches the generator"
