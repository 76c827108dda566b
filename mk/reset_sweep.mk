# CORE RESET SWEEP ON RELEASE 1.1
# Release 1.3's bench must fail on release 1.1's RTL, and only in its core reset sweep: the
# pending capture write is lost for a fall in cycles S - 1 to S + 1 and in the run with no stop.
# The design file is release 1.3's with release 1.1's RTL and the reset_core run alone. ECO2_SRC
# can be set to build release 1.3's sources elsewhere.
RESET_SWEEP_DIR := build/reset_sweep/release11
RESET_SWEEP_OUT := build/signoff/sweep_release11
RESET_SWEEP_LABELS := \
	"reset sweep, capture run with no stop, fall 0.75 into a cycle:" \
	"reset sweep, stop, fall 0.25 into cycle S-1:" \
	"reset sweep, stop, fall 0.75 into cycle S-1:" \
	"reset sweep, stop, fall 0.25 into cycle S:" \
	"reset sweep, stop, fall 0.75 into cycle S:" \
	"reset sweep, stop, fall 0.25 into cycle S+1:" \
	"reset sweep, stop, fall 0.75 into cycle S+1:"

.PHONY: check-reset-sweep-release11
check-reset-sweep-release11: eco-source eco2-source
	rm -rf $(RESET_SWEEP_DIR) && mkdir -p $(RESET_SWEEP_DIR)
	python3 -c 'import json, sys; \
		text = open("eco2/design.json").read(); \
		design = json.loads(text.replace("build/eco2/src/rtl/", "$(ECO_SRC)/rtl/").replace("build/eco2/src", "$(ECO2_SRC)")); \
		design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=reset_core"]; \
		assert len(design["bench"]["plusargs"]) == 1 and all(name.startswith("$(ECO_SRC)/rtl/") for name in design["files"]); \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $(RESET_SWEEP_DIR)/design.json
	printf '%s\n' 'include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]' \
		'design = "$(RESET_SWEEP_DIR)/design.json"' > $(RESET_SWEEP_DIR)/release11.toml
	signoff run $(RESET_SWEEP_DIR)/release11.toml --only bench --out $(RESET_SWEEP_OUT) -j 1 \
		> $(RESET_SWEEP_DIR)/signoff.log 2>&1; test $$? -eq 1
	log=$$(ls $(RESET_SWEEP_OUT)/bench/run.test=reset_core*.log | grep -v '\.cmd$$'); \
	grep -q '^BENCH FAIL' $$log || { echo "reset sweep: $$log does not end in BENCH FAIL"; exit 1; }; \
	if grep '^ERROR' $$log | grep -v '\[reset_core\]: reset sweep, '; then \
		echo "reset sweep: release 1.1 fails outside the sweep"; exit 1; fi; \
	for label in $(RESET_SWEEP_LABELS); do \
		grep -qF "$$label" $$log || { echo "reset sweep: no failure for '$$label'"; exit 1; }; \
	done; \
	grep '^ERROR' $$log; \
	echo "reset sweep: release 1.1 fails in $$(grep -c '^ERROR' $$log) checks of the sweep, as expected"
