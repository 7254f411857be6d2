# ---------------------------------------------------------------------------
# eco.mk: patched copies of the sources for each change
# ---------------------------------------------------------------------------
# rtl/, model/ and tb/ stay at release 1.2, so that make rebuilds the
# released levels. A change is a patch that is applied to a copy of them,
# with a design description whose paths point into the copy.
ECO_DIR     := $(BUILD)/eco
ECO_SOURCES := $(shell find rtl model tb -type f) design.json

# $(call eco_copy,DIR,PATCH) copies the sources to DIR and applies PATCH,
# which must fit exactly.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2))
	sed -E 's#"(rtl|model|tb)/#"$(1)/\1/#' design.json > $(1)/design.json
endef

# ---------------------------------------------------------------------------
# STATUS.HALT_SEEN (release 1.3)
# ---------------------------------------------------------------------------
HALT_SEEN_DIR   := $(ECO_DIR)/halt_seen
HALT_SEEN_PATCH := eco/halt_seen.patch

.PHONY: eco-halt-seen eco-halt-seen-function

eco-halt-seen: $(HALT_SEEN_DIR)/design.json

# Function checks of the patched copy, as continuous integration runs them
# on the base levels
eco-halt-seen-function: $(HALT_SEEN_DIR)/design.json
	$(SIGNOFF) run signoff/nfa_engine-halt_seen.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/halt_seen_fn

$(HALT_SEEN_DIR)/design.json: $(HALT_SEEN_PATCH) $(ECO_SOURCES) eco/eco.mk
	$(call eco_copy,$(HALT_SEEN_DIR),$(HALT_SEEN_PATCH))

# The copy's sources come with its description.
$(HALT_SEEN_DIR)/rtl/%: $(HALT_SEEN_DIR)/design.json ;
