# Hand-off views

.PHONY: handoff
handoff: final views
