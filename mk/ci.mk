# CI entry

.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
