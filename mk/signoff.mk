# sign-off of both levels from a clean checkout, then the project's own checks
.PHONY: signoff signoff-part signoff-top own-checks

# With -j the two levels' sign-off runs and the top's flow go side by side
# (signoff-levels); the own checks and the hand-off follow them, in that
# order, since the hand-off reads the own clock check's summary.
.NOTPARALLEL: signoff
signoff: signoff-levels own-checks handoff

.PHONY: signoff-levels
signoff-levels: signoff-part signoff-top

signoff-part: flow-part
	$(SIGNOFF) run signoff/qru_part.toml -j $(SIGNOFF_JOBS)

# the top's levels check reads the partition's run
signoff-top: flow-top signoff-part
	$(SIGNOFF) run signoff/qru_top.toml -j $(SIGNOFF_JOBS)

own-checks: signoff-part signoff-top
	$(MAKE) --no-print-directory scan-shift xcheck own-layout
