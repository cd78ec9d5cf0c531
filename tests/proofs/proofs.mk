# Property proofs

.PHONY: proof-merge-lane proof-merge-lane-selftest proof-slice-issue proof-slice-issue-selftest

PROOF_DIR := build/verif

# Mutant 108 of the top, proved to change no output of the merge
proof-merge-lane:
	tests/proofs/merge_lane.sh tests/proofs/merge_lane_108.patch $(PROOF_DIR)/proof-merge-lane

# The head's lane written on every cycle without a pop, which moves a record's offset
# Only a difference found from reset passes. A proof, a time-out or a crash fails.
proof-merge-lane-selftest:
	status=0; \
	tests/proofs/merge_lane.sh tests/cases/merge_lane_head.patch $(PROOF_DIR)/proof-merge-lane-head || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "proof-merge-lane-selftest: passed, the proof found a difference on the seeded mutant"; \
	else \
	  echo "proof-merge-lane-selftest: FAILED, the proof ended with status $$status on the seeded mutant"; \
	  exit 1; \
	fi

# Mutant 100 of the slice, proved to change no output of the slice
proof-slice-issue:
	tests/proofs/slice_issue.sh tests/proofs/slice_issue_100.patch $(PROOF_DIR)/proof-slice-issue

# The replay branch enabling no macro, which replays a beat on the words of an earlier read
# Only a difference found from reset passes. A proof, a time-out or a crash fails.
proof-slice-issue-selftest:
	status=0; \
	tests/proofs/slice_issue.sh tests/cases/slice_issue_replay_idle.patch $(PROOF_DIR)/proof-slice-issue-replay-idle || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "proof-slice-issue-selftest: passed, the proof found a difference on the seeded mutant"; \
	else \
	  echo "proof-slice-issue-selftest: FAILED, the proof ended with status $$status on the seeded mutant"; \
	  exit 1; \
	fi
