# base layouts of release 1.1
# The metal change of 1.2 starts from 1.1's routed layouts, so the base stages
# must rebuild them exactly. Their digests are compared with those of 1.1's
# release build, GDS times left out.
BASE_DIGESTS := base/layout_1_1.sha256
BASE_BAD_DIR := build/base_bad
BASE_LAYOUTS = route.def=$(ROUTE_DIR)/$(TOP).def route.gds=$(ROUTE_DIR)/$(TOP).gds \
  eco.def=$(ECO_DIR)/$(TOP).def eco.gds=$(ECO_DIR)/$(TOP).gds

.PHONY: check_base_layouts check_base_layouts_bad
check_base_layouts: $(ROUTE_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).gds
	@$(PYTHON) scripts/layout_digest.py $(BASE_LAYOUTS) --expect $(BASE_DIGESTS)

# Copies with one cell moved by a site in the DEF and one boundary point
# moved by a unit in the GDS must both fail the comparison.
check_base_layouts_bad: $(ROUTE_DIR)/$(TOP).gds
	@mkdir -p $(BASE_BAD_DIR)
	@$(PYTHON) tests/base/changed_copy.py $(ROUTE_DIR)/$(TOP).def $(BASE_BAD_DIR)/$(TOP).def
	@$(PYTHON) tests/base/changed_copy.py $(ROUTE_DIR)/$(TOP).gds $(BASE_BAD_DIR)/$(TOP).gds
	@for kind in def gds; do \
	  if $(PYTHON) scripts/layout_digest.py route.$$kind=$(BASE_BAD_DIR)/$(TOP).$$kind --expect $(BASE_DIGESTS) \
	       > $(BASE_BAD_DIR)/$$kind.log; then \
	    echo "check_base_layouts_bad: the changed $$kind copy passed"; exit 1; \
	  elif grep -q "^FAIL  route.$$kind: .* differs" $(BASE_BAD_DIR)/$$kind.log; then \
	    echo "check_base_layouts_bad: the changed $$kind copy fails, as it must"; \
	  else \
	    cat $(BASE_BAD_DIR)/$$kind.log; echo "check_base_layouts_bad: the $$kind copy failed on another cause"; exit 1; \
	  fi; \
	done
