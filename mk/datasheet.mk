# ----------------------------------------------------------------------------
# datasheet.mk : integration figures of one routed run
# ----------------------------------------------------------------------------

# The run's routed levels, the sign-off reports that judged them and the
# project's flat timing report of the same layouts
DATASHEET_PART         ?= $(BUILD)/dlp_part
DATASHEET_TOP          ?= $(BUILD)/dlp_top
DATASHEET_SIGNOFF_PART ?= $(BUILD)/signoff/dlp_part
DATASHEET_SIGNOFF_TOP  ?= $(BUILD)/signoff/dlp_top
DATASHEET_FLAT         ?= $(BUILD)/checks/flat/dlp_top/flat.rpt
DATASHEET_FIGURES      := doc/integration_figures.rst
DATASHEET_HTML         ?= $(BUILD)/doc/integration.html

.PHONY: datasheet datasheet-html datasheet-bad

# The figures name the run, so it must be given
datasheet:
	@test -n "$(RUN)" || { echo "datasheet: name the run, as in make datasheet RUN=r10"; exit 1; }
	$(PYTHON) doc/datasheet.py --run $(RUN) --target "make datasheet" \
	  --part $(DATASHEET_PART) --top $(DATASHEET_TOP) \
	  --signoff-part $(DATASHEET_SIGNOFF_PART) --signoff-top $(DATASHEET_SIGNOFF_TOP) \
	  --flat $(DATASHEET_FLAT) --output $(DATASHEET_FIGURES)

# The notes with their figures, where any warning of the reader fails
datasheet-html: $(DATASHEET_FIGURES) doc/integration.rst
	@mkdir -p $(dir $(DATASHEET_HTML))
	$(PYTHON) -m docutils --halt=warning doc/integration.rst $(DATASHEET_HTML)

# A sign-off report that judged another partition layout must stop the
# generator, or a table would pair one run's figures with another's verdict
DATASHEET_BAD := $(BUILD)/datasheet_bad

datasheet-bad:
	@mkdir -p $(DATASHEET_BAD)/signoff_part
	@sed 's|"$(DATASHEET_PART)/eco.def": "[0-9a-f]*"|"$(DATASHEET_PART)/eco.def": "0000"|' \
	  $(DATASHEET_SIGNOFF_PART)/report.json > $(DATASHEET_BAD)/signoff_part/report.json
	@if $(PYTHON) doc/datasheet.py --run bad --part $(DATASHEET_PART) --top $(DATASHEET_TOP) \
	     --signoff-part $(DATASHEET_BAD)/signoff_part --signoff-top $(DATASHEET_SIGNOFF_TOP) \
	     --flat $(DATASHEET_FLAT) --output $(DATASHEET_BAD)/figures.rst > $(DATASHEET_BAD)/run.log 2>&1; then \
	  echo "the datasheet took a sign-off report of another layout"; exit 1; \
	elif grep -q 'judged another .*eco.def' $(DATASHEET_BAD)/run.log; then \
	  cat $(DATASHEET_BAD)/run.log; echo "the datasheet stops on a report of another layout, as it must"; \
	else \
	  cat $(DATASHEET_BAD)/run.log; echo "the datasheet stopped for another reason"; exit 1; \
	fi
