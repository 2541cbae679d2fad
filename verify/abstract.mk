# Timing model against flat timing, on the views as built (included by the Makefile)

STA ?= sta
ABSTRACT_OUT ?= $(BUILD)/verify/abstract
ABSTRACT_TIMEOUT ?= 600

.PHONY: verify-abstract

verify-abstract:
	$(PYTHON) verify/abstract_check.py --views $(VIEWS_DIR) --mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT) \
		--corners SS FF --out $(ABSTRACT_OUT) --sta $(STA) --timeout $(ABSTRACT_TIMEOUT)
