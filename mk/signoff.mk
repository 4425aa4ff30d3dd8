# sign-off of both levels from a clean checkout, then the project's own checks
.PHONY: signoff signoff-part signoff-top own-checks

signoff: signoff-part signoff-top own-checks handoff

signoff-part: flow-part
	$(SIGNOFF) run signoff/qru_part.toml -j $(SIGNOFF_JOBS)

# the top's levels check reads the partition's run
signoff-top: flow-top signoff-part
	$(SIGNOFF) run signoff/qru_top.toml -j $(SIGNOFF_JOBS)

own-checks: signoff-part signoff-top
	$(MAKE) --no-print-directory scan-shift xcheck own-layout
