# Source of the clip ECO: the frozen RTL, bench and model with eco/clip.patch applied

ECO_PATCH = eco/clip.patch
ECO_SOURCE = build/eco/source
ECO_COPIED = rtl tb model
ECO_INPUTS = $(sort $(wildcard $(addsuffix /*,$(ECO_COPIED))))

.PHONY: eco-source

# The copy is made again only when the patch or a copied file changes, by
# content and name. The patch must apply exactly: it was made against the
# frozen files, so an offset or fuzz means that they have moved under it.
eco-source:
	@mkdir -p $(dir $(ECO_SOURCE))
	@sum=$$(sha256sum $(ECO_PATCH) $(ECO_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -d $(ECO_SOURCE) ] && [ -f $(ECO_SOURCE).stamp ] && [ "$$(cat $(ECO_SOURCE).stamp)" = "$$sum" ]; then \
		echo "eco-source: inputs unchanged"; \
	else \
		rm -rf $(ECO_SOURCE) $(ECO_SOURCE).stamp $(ECO_SOURCE).new; \
		mkdir -p $(ECO_SOURCE).new && cp -r $(ECO_COPIED) $(ECO_SOURCE).new/ || exit 1; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new \
			< $(ECO_PATCH) > $(ECO_SOURCE).log 2>&1; status=$$?; \
		cat $(ECO_SOURCE).log; \
		if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reject|failed|malformed' $(ECO_SOURCE).log \
			|| [ -n "$$(find $(ECO_SOURCE).new -name '*.rej' -o -name '*.orig')" ]; then \
			rm -rf $(ECO_SOURCE).new; \
			echo "eco-source: FAILED, $(ECO_PATCH) does not apply cleanly to $(ECO_COPIED)"; \
			exit 1; \
		fi; \
		mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "$$sum" > $(ECO_SOURCE).stamp; \
		echo "eco-source: $(ECO_SOURCE) patched"; \
	fi
