# Four-state simulation after reset

.PHONY: four-state

four-state:
	@scripts/four_state.sh
