# four-state runs from an unknown start, on the RTL and the synthesized netlists of both levels

.PHONY: fourstate
fourstate:
	tools/fourstate_check.sh
