# ECO REVISION SOURCES

ECO_SRC ?= build/eco/src
ECO_DESIGN := $(dir $(ECO_SRC))design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The copy is rebuilt from scratch, so a patch that half applied never lingers. Fuzz is off, so a
# patch made against other RTL fails instead of landing a few lines away.
eco-sources:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb macros design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		echo "applying $$file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$file || exit 1; \
	done
	python3 -c 'import json, os, sys; src = sys.argv[1]; \
	d = json.load(open(os.path.join(src, "design.json"))); \
	move = lambda p: os.path.join(src, p) if os.path.exists(os.path.join(src, p)) else p; \
	d["files"] = [move(p) for p in d["files"]]; \
	d["inc"] = [move(p) for p in d.get("inc") or []]; \
	d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	d["bench"]["inc"] = [move(p) for p in d["bench"].get("inc") or []]; \
	d["bench"]["data"] = [move(p) for p in d["bench"].get("data") or []]; \
	d["model"] = move(d["model"]); \
	json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO_SRC) $(ECO_DESIGN)

.PHONY: eco-sources
