MODEL_SOURCES := model/rtx_link.m model/rtx_pipeline.m
MODEL_BUILD := build/model
MODEL_VERIFIERS := $(patsubst model/%.m,$(MODEL_BUILD)/%,$(MODEL_SOURCES))
MODEL_THREADS := 4

.PHONY: model

model: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  echo "== $$verifier"; \
	  $$verifier > $$verifier.log 2>&1 || { tail -n 60 $$verifier.log; exit 1; }; \
	  sed -n '/^Status/,$$p' $$verifier.log; \
	done

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread
