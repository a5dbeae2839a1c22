# ECO 1, minimum residual: the released sources with the ECO's patches, in a copy in the build folder
ECO1 := build/$(TOP)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_SOURCES := $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv)
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-src

$(ECO1_SRC)/inputs.key: FORCE
	$(call content_key,$(ECO1_SOURCES) $(ECO1_PATCHES))

# rtl.patch changes rtl/, bench.patch model/ and tb/
$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.key
	@echo "ECO 1 sources"
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/patched
