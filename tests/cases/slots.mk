# ==============================================================================
# slots.mk : commands of several threads under make -j, for slots-case
# ==============================================================================

# OUT is the case folder, SLOTS the command that takes the job slots
WIDE   = $(addprefix wide_,1 2 3 4 5 6)
PLACED = $(addprefix placed_,1 2 3)

record = sh -c 'echo "start $(1) $$(date +%s.%N)" >> $(OUT)/$(2).log; sleep 1; echo "end $(1) $$(date +%s.%N)" >> $(OUT)/$(2).log'

.PHONY: wide placed $(WIDE) $(PLACED)
wide: $(WIDE)
placed: $(PLACED)

$(WIDE):
	$(SLOTS) 3 $(call record,3,wide)

$(PLACED):
	$(SLOTS) --one-of $(OUT)/places 2 1 $(call record,1,placed)
