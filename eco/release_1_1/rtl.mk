# RELEASE 1.1
# The frozen RTL and bench stay as they are. Release 1.1 is built from a copy with the patches applied,
# the bench patch only once it exists.
RELEASE11_DIR = build/release_1_1
RELEASE11_SRC = $(RELEASE11_DIR)/src
RELEASE11_PATCHES = eco/release_1_1/rtl.patch $(wildcard eco/release_1_1/tb.patch)
RELEASE11_RTL_FILES = $(addprefix $(RELEASE11_SRC)/,$(RTL_FILES))

.PHONY: release11-src release11-lint

release11-src: $(RELEASE11_SRC)/.patched

$(RELEASE11_SRC)/.patched: $(RTL_FILES) $(wildcard tb/* tb/models/*) design.json $(RELEASE11_PATCHES) eco/release_1_1/copy_design.py
	rm -rf $(RELEASE11_SRC)
	mkdir -p $(RELEASE11_SRC)
	cp -r rtl tb design.json $(RELEASE11_SRC)/
	for patch in $(abspath $(RELEASE11_PATCHES)); do patch --quiet --batch -p1 -d $(RELEASE11_SRC) -i $$patch || exit 1; done
	$(PYTHON) eco/release_1_1/copy_design.py --design $(RELEASE11_SRC)/design.json --prefix $(RELEASE11_SRC)
	touch $@

release11-lint: release11-src
	$(LINT) $(RELEASE11_RTL_FILES)
