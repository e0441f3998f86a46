# The ECO's copy of the RTL and the bench: release 1.2's files with the patches in eco/ applied.
# rtl/ and tb/ stay as they are, so that make still rebuilds release 1.2.

ECO := $(BUILD)/eco
ECO_COPY := $(ECO)/copy
ECO_RTL_PATCHES := eco/coinc_feeder.patch
ECO_BENCH_PATCHES := eco/bench.patch
ECO_RUNS := rebase
ECO_BENCH_DATA := tests/cases/epoch_rebase.txt

.PHONY: eco
eco: $(ECO)/design.json

$(ECO)/inputs.sha256: FORCE
	$(call write_stamp,$(sort $(wildcard rtl/*.v) $(wildcard tb/*)) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) \
	  design.json eco/design_json.py $(ECO_BENCH_DATA),$(ECO_RUNS))

$(ECO)/design.json: $(ECO)/inputs.sha256
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch --no-backup-if-mismatch -p1 -d $(ECO_COPY) < $$patch; \
	done
	python3 eco/design_json.py design.json $(ECO_COPY) $@ $(addprefix --run ,$(ECO_RUNS)) $(addprefix --data ,$(ECO_BENCH_DATA))
