# command lines of the checks beside the sign-off, within their own thread count
CHECK_THREADS ?= 3
CHECK_LAYOUT = $(PNR) -threads $(CHECK_THREADS) -exit
CHECK_SIMULATE = $(SIMULATE) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
