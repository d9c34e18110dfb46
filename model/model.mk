# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16
MODELS := ors_messages ors_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# generate the verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run the verifier, which fails on an error or a cover that is not hit
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@./$< > $@.run 2>&1; status=$$?; \
	  grep -E 'cover|error\(s\)|No error|states,' $@.run | grep -v thread; \
	  grep -A2 'for the error:' $@.run | tail -1; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED, see $@.run"; exit 1; fi
	@mv $@.run $@
	@echo "model: $* passed"
