# METAL REVISION 1.4
# The release 1.3 sources stay as committed. The patch holds the RTL, bench
# and design.json changes of release 1.4 and is applied to a copy.
BUILD     ?= build
CONFIG    ?= signoff/credit_pacer.toml
SIGNOFF   ?= signoff
ECO_JOBS  ?= 4
ECO_DIR   := $(abspath $(BUILD))/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := $(abspath eco/skip_seen.patch)
ECO_COPY  := rtl tb model tests constraints flow doc signoff design.json

.PHONY: eco-src eco-function

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPY) $(ECO_SRC)/
	patch -p1 --fuzz=0 -d $(ECO_SRC) -i $(ECO_PATCH)

eco-function: eco-src
	cd $(ECO_SRC) && $(SIGNOFF) run $(CONFIG) --only design,bench,coverage,mutants --out $(ECO_DIR)/signoff/function -j $(ECO_JOBS)
