# Layout picture

# Draw the routed layout for the README. Debian's python3-matplotlib serves
# the system Python, so this runs /usr/bin/python3 and not $(PYTHON_EXE).
PICTURE_PYTHON ?= /usr/bin/python3

.PHONY: picture
picture: $(FINAL_STAMP)
	$(PICTURE_PYTHON) scripts/layout_picture.py $(RESULTS_DIR)/final.def \
	  --lef $(MACRO_LEF_FILES) --out doc/layout.png
