PYTHON ?= python3
CASES := workload exit monitor b3 regaccess skew reset framing block_count mode_change block_reset h3_overhead framer_reset

all: $(CASES:%=../tests/cases/%.txt)

$(CASES:%=../tests/cases/%.txt) &: cases.py hpt_model.py
	$(PYTHON) cases.py ../tests/cases

.PHONY: all
