# the documents parsed alone, so that a malformed table fails before anyone builds them
.PHONY: doc-check
doc-check: ## parse every document with docutils and fail on any warning
	$(PYTHON) tools/doc_check.py $(sort $(wildcard doc/*.rst))
