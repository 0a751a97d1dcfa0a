.PHONY: test test-model test-power-cycle test-bumps-bad test-slice-checks test-bench-bad prove-staging prove-staging-bad

# the project's own tests; sign-off checks are run by signoff itself
test: test-model test-bumps-bad test-power-cycle test-reset-x test-slice-checks

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model

test-power-cycle:
	scripts/run_power_cycle.sh

# the split check must reject a spine too thin for the VDD bumps
test-bumps-bad:
	@if $(MAKE) --no-print-directory top-bumps-bad; then echo "bump split check passed a bad input"; exit 1; \
	else echo "bump split check rejected the bad input"; fi

# slice runs with the output FIFO and palette store rules bound inside the slice
test-slice-checks:
	scripts/run_slice_checks.sh

# broken RTL copies and a wrong expectation, each of which a bench check must reject
test-bench-bad:
	scripts/run_bench_bad.sh

# every staging read is of one of the three slots behind the write slot (outside CI, about 20 minutes)
prove-staging:
	scripts/prove_staging.sh proof

# the same rule with two slots must fail
prove-staging-bad:
	scripts/prove_staging.sh bad
