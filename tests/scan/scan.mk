# Scan shift simulation

.PHONY: scan scan-tile scan-top

scan: scan-tile scan-top

scan-tile:
	THREADS=$(THREADS) tests/scan/run.sh ran_tile

scan-top:
	THREADS=$(THREADS) tests/scan/run.sh ran_top
