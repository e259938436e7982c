# Layout tool sessions of the project's own checks

LAYOUT_EXE ?= /usr/local/bin/laypnr

# One session of the timer for a check script of OpenROAD commands, which
# takes its settings from the environment
CHECK_THREADS ?= 4
CHECK_SESSION = $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit -no_init
