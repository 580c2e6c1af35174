# ============================================================================
# eco.mk
# Patched sources and function sign-off of A1
# ============================================================================

A1_SOURCES ?= build/a1
A1_CONFIG  ?= signoff/irp_a1.toml
A1_PATCHES  = eco/change_a.patch eco/change_a_tb.patch eco/change_b.patch eco/change_b_tb.patch

.PHONY: a1-rtl a1-function

# ----------------------------------------------------------------------------
# A0 sources with both changes
# ----------------------------------------------------------------------------

# The patches go on in this order, with no fuzz, so a hunk that no longer
# matches A0 exactly stops the target instead of landing elsewhere. Only
# files whose content changed are copied over, because A1's sign-off can be
# reading the folder while an own check makes it again.
a1-rtl:
	rm -rf $(A1_SOURCES).new
	mkdir -p $(A1_SOURCES).new
	cp -R rtl tb $(A1_SOURCES).new/
	for patch_file in $(A1_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(A1_SOURCES).new < $$patch_file || exit 1; \
	done
	cd $(A1_SOURCES).new && find . -type f | while read -r file; do \
	    if ! cmp -s "$$file" "$(abspath $(A1_SOURCES))/$$file"; then \
	        mkdir -p "$$(dirname "$(abspath $(A1_SOURCES))/$$file")" && cp "$$file" "$(abspath $(A1_SOURCES))/$$file" || exit 1; \
	    fi; \
	done
	rm -rf $(A1_SOURCES).new

# ----------------------------------------------------------------------------
# Function: lock, design_a1.json and bench on the patched sources
# ----------------------------------------------------------------------------

a1-function: a1-rtl
	mkdir -p build/signoff
	$(SIGNOFF) run $(A1_CONFIG) -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/a1-function
