# ---------------------------------------------------------------------------
# stamp.mk : content stamps of flow stages
# ---------------------------------------------------------------------------

# $(call stamp,NAME,FILES) gives build/stamps/NAME.sha, which is rewritten
# only when the SHA-256 of the files' contents changes. A stage that depends
# on its stamp therefore reruns when an input's content changes, and not when
# a checkout or an editor only touches its date.
STAMP_DIR := $(CURDIR)/build/stamps

stamp = $(shell mkdir -p $(STAMP_DIR); \
  sum=$$(cat $(sort $(2)) /dev/null | sha256sum | cut -d' ' -f1); \
  file=$(STAMP_DIR)/$(1).sha; \
  if [ ! -f $$file ] || [ "$$(cat $$file)" != "$$sum" ]; then echo $$sum > $$file; fi; \
  echo $$file)
