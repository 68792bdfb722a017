# ----------------------------------------------------------------------------
# model.mk : protocol model checks with Rumur
# ----------------------------------------------------------------------------

MODEL_SOURCE := formal
MODEL_BUILD  := build/model
MODEL_NAMES  := rxd_msg rxd_pipe
MODEL_LIMIT  := 300

.PHONY: model model-tools $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { \
	  echo "model: no C compiler (cc) found"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each run is cut at MODEL_LIMIT seconds, which counts as a failure.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_LIMIT) s, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* found an error, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model: $* /"

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
