# ============================================================================
# clip.mk : Release 1.1 sources with clip flags, and their bench
# ============================================================================

BUILD     ?= build
SIGNOFF   ?= signoff
CLIP_WORK := $(BUILD)/clip
CLIP_SRC  := $(CLIP_WORK)/src

.PHONY: clip-src clip-bench

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design.json with the copied sources and the 1.1 runs. The bench takes its
# case folder as an absolute path, so that a run started inside the copy
# finds it too. Sign-off allows twelve runs, so the two lane pause runs go
# into one to make room for the clip run.
define CLIP_DESIGN
def moved: if test("^(rtl|tb|tests/cases)(/|$$)") then $$src + "/" + . else . end;
.files |= map(moved)
| .inc |= map(moved)
| .bench.files |= map(moved)
| .bench.inc |= map(moved)
| .bench.data |= map(moved)
| .bench.defines = ["FCE_CASES=\"" + $$cases + "\""]
| .bench.plusargs |= map(if test("^\\+test=pause_lag ") then "+test=pauses +seed=9" else . end)
| .bench.plusargs |= map(select(test("^\\+test=pause_lead ") | not))
| .bench.plusargs += ["+test=clip +seed=13"]
endef
export CLIP_DESIGN

# Rebuilt on every call, so that the copy follows the content of the locked
# sources and the patches rather than their dates. It takes seconds. A patch
# must apply exactly, without fuzz, or the target stops with no design.json.
clip-src:
	rm -rf $(CLIP_SRC) $(CLIP_WORK)/design.json
	mkdir -p $(CLIP_SRC)/tests
	cp -r rtl tb $(CLIP_SRC)/
	cp -r tests/cases $(CLIP_SRC)/tests/cases
	@for patch in eco/clip/rtl.patch eco/clip/tb.patch; do \
	    echo "patch -p1 < $$patch"; \
	    patch -d $(CLIP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch || { echo "clip-src: FAIL $$patch does not apply"; exit 1; }; \
	done
	python3 model/gen_cases.py --release 1.1 --out $(CLIP_SRC)/tests/cases
	jq --arg src "$(CLIP_SRC)" --arg cases "$(abspath $(CLIP_SRC))/tests/cases/" "$$CLIP_DESIGN" \
	    design.json > $(CLIP_WORK)/design.json.new
	mv $(CLIP_WORK)/design.json.new $(CLIP_WORK)/design.json

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

clip-bench: clip-src
	$(SIGNOFF) run signoff/fce_top_clip.toml --only lock,design,bench --out $(BUILD)/signoff/clip_bench
