.PHONY: signoff
signoff:
	@echo "signoff: not yet written" >&2; exit 1
