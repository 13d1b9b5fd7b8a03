# Four-state reset check

.PHONY: xcheck

xcheck:
	tests/xcheck/run.sh
