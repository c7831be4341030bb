MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := link group

.PHONY: model
model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# a model that is cut off by the time limit fails like one that finds an error
.PHONY: $(MODEL_NAMES:%=model-%)
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@status=0; timeout 300 $< > $<.log 2>&1 || status=$$?; \
	grep -E 'cover |states, |No error found|error\(s\) found' $<.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, not finished in 300 s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "$*: FAIL, see $<.log"; exit 1; fi; \
	echo "$*: PASS"
