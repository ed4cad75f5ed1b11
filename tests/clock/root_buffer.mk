# ROOT BUFFER TRIAL
# The core tree with an sg13g2_buf_8 root, built in a copy of the committed sources
# and checked against requirement 8 beside release 1.0, whose build is only read.
ROOT_BUFFER_BUILD ?= build/analyses/root_buffer

.PHONY: analysis-root-buffer

analysis-root-buffer:
	tests/clock/root_buffer_trial.sh $(ROOT_BUFFER_BUILD)
