# Sign-off job count
# Included by the Makefile beside SIGNOFF_RUN_THREADS and SIGNOFF_RELEASES.

# Peak memory of one sign-off run
# Measured on release 1.5's configuration, the largest, at commit e6eca92
# on its final DEF (sha256 8e3ada64d3fd...). The figure is the summed PSS of the
# run's whole process tree, sampled every 2 s. Both runs gave SIGNOFF PASS.
#
#   threads  peak      at      wall    largest processes at the peak
#   4        17.2 GiB  14 min  37 min  the run 7.1 GiB, a routing check 7.0 GiB
#   8        23.1 GiB   8 min  46 min  the run 8.3 GiB, six timing sessions 2.5 GiB each
#
# The peak depends on the thread count because the run starts that many
# tools side by side. At 8 threads all six timing sessions (two modes, three
# corners) run together. The 8-thread run was held to four cores with
# taskset, which slows it but leaves the number of tools side by side
# unchanged. No run above 8 threads was measured.
SIGNOFF_PEAK_GB_4T := 17.2
SIGNOFF_PEAK_GB_8T := 23.1
SIGNOFF_PEAK_GB = $(if $(filter 1 2 3 4,$(SIGNOFF_RUN_THREADS)),$(SIGNOFF_PEAK_GB_4T),$(if \
  $(filter 5 6 7 8,$(SIGNOFF_RUN_THREADS)),$(SIGNOFF_PEAK_GB_8T),$(error \
  no sign-off peak was measured at $(SIGNOFF_RUN_THREADS) threads, set SIGNOFF_JOBS by hand)))

# Headroom over the peak
# Samples 2 s apart can miss a short spike, and the own checks that follow
# each run in its job were not measured.
SIGNOFF_PEAK_MARGIN := 1.25

# Job count from the memory available now
# An empty answer means that the script failed. Make must stop then, because
# make -j with no number would start every release at once.
signoff_jobs_measured = $(or $(shell bash scripts/signoff_jobs.sh --peak-gb $(SIGNOFF_PEAK_GB) \
  --margin $(SIGNOFF_PEAK_MARGIN) --threads $(SIGNOFF_RUN_THREADS) --releases $(words $(SIGNOFF_RELEASES))),$(error \
  no sign-off job count, set SIGNOFF_JOBS by hand))

.PHONY: signoff-jobs signoff-jobs-negative

# Print the job count
signoff-jobs:
	@echo "SIGNOFF_JOBS=$(SIGNOFF_JOBS)"

# Run the script on a memory file without MemAvailable, which must fail
signoff-jobs-negative:
	@if bash scripts/signoff_jobs.sh --peak-gb $(SIGNOFF_PEAK_GB) --margin $(SIGNOFF_PEAK_MARGIN) \
	    --threads $(SIGNOFF_RUN_THREADS) --releases $(words $(SIGNOFF_RELEASES)) \
	    --meminfo <(grep -v '^MemAvailable:' /proc/meminfo); then \
	  echo "signoff-jobs-negative: FAIL, the script gave a count without MemAvailable"; exit 1; \
	else \
	  echo "signoff-jobs-negative: pass, the script refused the file"; \
	fi
