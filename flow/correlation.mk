# TIMING CORRELATION
# Times a final layout as the sign-off does, one session for each mode and corner with one corner loaded, once with
# each of the flow's extractions and once with the sign-off's own SPEF, and writes a table of the clock trunk and
# branch nets, the branch arrivals and the sign-off's 50 worst setup and hold endpoints, flow against sign-off.
# CORRELATION_DB is the final layout and CORRELATION_SIGNOFF the sign-off run of that layout. The table goes to
# CORRELATION_OUT as CORRELATION_NAME.txt, and the sessions' files to CORRELATION_WORK. CORRELATION_EXTRACTION lists
# the flow's extractions: before (as release 1.7 extracted) and after (flow/extraction.tcl).
CORRELATION_DB ?= $(BUILD)/6_final.odb
CORRELATION_SIGNOFF ?= $(SIGNOFF_REPORT)
CORRELATION_OUT ?= $(BUILD)/correlation
CORRELATION_WORK ?= $(BUILD)/correlation/work
CORRELATION_NAME ?= correlation_$(OUTLINE)
CORRELATION_LABEL ?= the $(OUTLINE) outline
CORRELATION_EXTRACTION ?= before after
CORRELATION_MODES = func shift
CORRELATION_THREADS = 4
CORRELATION_ENV = CORRELATION_DB=$(CORRELATION_DB) CORRELATION_THREADS=$(CORRELATION_THREADS)

# The sessions only read the layout, so the layout stages' fixed thread count does not bind them.
.PHONY: correlation
correlation: override THREADS = $(CORRELATION_THREADS)
correlation:
	@mkdir -p $(CORRELATION_OUT) $(CORRELATION_WORK)
	@for file in $(CORRELATION_DB) $(CORRELATION_SIGNOFF)/parasitics/SS.spef \
		$(CORRELATION_SIGNOFF)/parasitics/FF.spef; do \
		[ -f $$file ] || { echo "FAIL correlation: $$file is missing"; exit 1; }; \
	done
	@rm -f $(CORRELATION_WORK)/*.tsv $(CORRELATION_WORK)/*.txt $(CORRELATION_WORK)/*.spef
	@python3 flow/correlation.py endpoints $(CORRELATION_SIGNOFF) $(CORRELATION_WORK)
	@for extraction in $(CORRELATION_EXTRACTION); do \
		$(CORRELATION_ENV) CORRELATION_STEP=extract CORRELATION_EXTRACTION=$$extraction \
			CORRELATION_SPEF=$(CORRELATION_WORK)/$$extraction.spef \
			$(LAYOUT) $(CORRELATION_WORK)/extract_$$extraction.log flow/correlation.tcl > /dev/null \
			|| { tail -5 $(CORRELATION_WORK)/extract_$$extraction.log; exit 1; }; \
		[ -s $(CORRELATION_WORK)/$$extraction.spef ] || { echo "FAIL correlation: no $$extraction extraction"; exit 1; }; \
	done
	@for source in $(CORRELATION_EXTRACTION) signoff; do \
		for mode in $(CORRELATION_MODES); do \
			for corner in slow fast; do \
				spef=$(CORRELATION_WORK)/$$source.spef; \
				tag=$$([ $$corner = slow ] && echo SS || echo FF); \
				[ $$source = signoff ] && spef=$(CORRELATION_SIGNOFF)/parasitics/$$tag.spef; \
				session=$${source}_$${mode}_$$corner; \
				$(CORRELATION_ENV) CORRELATION_STEP=time CORRELATION_CORNER=$$corner CORRELATION_SPEF=$$spef \
					FLOW_SDC=constraints/$$mode.sdc CORRELATION_ENDPOINTS=$(CORRELATION_WORK)/endpoints_$${mode}_$$corner.txt \
					CORRELATION_OUT=$(CORRELATION_WORK)/time_$$session.tsv \
					$(LAYOUT) $(CORRELATION_WORK)/time_$$session.log flow/correlation.tcl > /dev/null \
					|| { tail -5 $(CORRELATION_WORK)/time_$$session.log; exit 1; }; \
			done; \
		done; \
	done
	@python3 flow/correlation.py table $(CORRELATION_SIGNOFF) $(CORRELATION_WORK) $(CORRELATION_OUT) \
		$(CORRELATION_NAME) "$(CORRELATION_LABEL)" $(CORRELATION_EXTRACTION)
