# The bench of both levels: the locked bench with the patch in eco/ applied to a copy, for the rebase
# rule of the coincidence feeder, which rtl/ holds since release 1.3. tb/ stays as locked, and the
# design descriptions of both levels name the copy.

ECO := $(BUILD)/eco
ECO_COPY := $(ECO)/copy
ECO_BENCH_PATCHES := eco/bench.patch
ECO_RUNS := rebase
ECO_BENCH_DATA := tests/cases/epoch_rebase.txt

.PHONY: eco
eco: $(ECO)/design.json $(ECO)/sdf_part.json

$(ECO)/inputs.sha256: FORCE
	$(call write_stamp,$(sort $(wildcard rtl/*.v) $(wildcard tb/*)) $(ECO_BENCH_PATCHES) \
	  design.json designs/sdf_part.json eco/design_json.py $(ECO_BENCH_DATA),$(ECO_RUNS))

$(ECO)/design.json: $(ECO)/inputs.sha256
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(ECO_BENCH_PATCHES); do \
	  patch --no-backup-if-mismatch -p1 -d $(ECO_COPY) < $$patch; \
	done
	python3 eco/design_json.py design.json $(ECO_COPY) $@ $(addprefix --run ,$(ECO_RUNS)) $(addprefix --data ,$(ECO_BENCH_DATA))

$(ECO)/sdf_part.json: $(ECO)/design.json
	python3 eco/design_json.py designs/sdf_part.json $(ECO_COPY) $@ $(addprefix --run ,$(ECO_RUNS)) $(addprefix --data ,$(ECO_BENCH_DATA))
