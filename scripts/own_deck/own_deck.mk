# Cases for the own DRC rule that sign-off runs beside the kit's deck ([decks] own)

OWN_DECK_DIR ?= build/own_deck

.PHONY: own_deck_cases

own_deck_cases:
	python3 scripts/own_deck/cases.py --work $(OWN_DECK_DIR)/cases
