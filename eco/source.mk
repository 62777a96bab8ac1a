ECO_BUILD = build/eco
ECO_REVISIONS = b b_flag

eco_patches_b = $(sort $(wildcard eco/b/*.patch))
eco_patches_b_flag = $(eco_patches_b) $(sort $(wildcard eco/b_flag/*.patch))
eco_copied = design.json $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))

.PHONY: $(addprefix eco-source-,$(ECO_REVISIONS)) FORCE
FORCE:

$(addprefix eco-source-,$(ECO_REVISIONS)): eco-source-%: $(ECO_BUILD)/%/src/design.json

# the copy is rebuilt only when the digest of its inputs changes, so edits that
# leave the content as it was cost nothing
$(ECO_REVISIONS:%=$(ECO_BUILD)/%/source.sha): $(ECO_BUILD)/%/source.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum eco/source.mk $(eco_copied) $(eco_patches_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

# the design description of the copy names the copy's sources and reads the
# copy's cases through LVCD_CASES, with the plusargs that the patches leave
define ECO_DESIGN
import json
import sys

staging, source = sys.argv[1:]
with open(staging + "/design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model", "tests"):
        return source + "/" + path
    return path


bench = design["bench"]
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["defines"] = {"LVCD_CASES": '"' + source + '/tests/cases"'}
with open(staging + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN

# the copy is made beside its final place and moved there only when every step
# has passed, so that a failed patch leaves no copy that make would take as done
$(ECO_REVISIONS:%=$(ECO_BUILD)/%/src/design.json): $(ECO_BUILD)/%/src/design.json: $(ECO_BUILD)/%/source.sha
	rm -rf $(ECO_BUILD)/$*/staging
	mkdir -p $(ECO_BUILD)/$*/staging
	cp -r rtl tb model tests design.json $(ECO_BUILD)/$*/staging/
	@set -e; for patch in $(eco_patches_$*); do \
	  if [ -s $$patch ]; then \
	    echo "patch $$patch"; \
	    patch -d $(ECO_BUILD)/$*/staging -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	      || { echo "$$patch does not apply to the copy for revision $*" >&2; rm -rf $(ECO_BUILD)/$*/src; exit 1; }; \
	  fi; \
	done
	python3 $(ECO_BUILD)/$*/staging/tests/cases/gen_cases.py
	python3 -c "$$ECO_DESIGN" $(ECO_BUILD)/$*/staging $(ECO_BUILD)/$*/src
	rm -rf $(ECO_BUILD)/$*/src
	mv $(ECO_BUILD)/$*/staging $(ECO_BUILD)/$*/src
