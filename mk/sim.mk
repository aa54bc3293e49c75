# ---------------------------------------------------------------------------------
# mk/sim.mk: unit tests, the block bench and the scan flush test
# ---------------------------------------------------------------------------------
.PHONY: test-units test-bench test-scan

test-units:
	bash tests/unit/front/run.sh
	bash tests/unit/fft/run.sh
	bash tests/unit/back/run.sh
	bash tests/unit/apb/run.sh

test-bench:
	bash tb/run.sh

test-scan: $(CHECK_LAYOUT_FILE) $(CHECK_SCAN_RECORD)
	bash tests/scan/run.sh $(CHECK_LAYOUT_FILE)
