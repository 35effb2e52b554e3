# ============================================================================
# release.mk  --  release 1.0's sources, derived from the root design
# ============================================================================
# Included by the Makefile for the released build (no ECO_BASE). The root
# design is release 1.1's. Release 1.0's layout was built from the sources
# before the refetch-failure change, so its build takes them from a copy:
# the root's rtl/, tb/, model/ and design.json with eco/refetch_retry.patch
# taken back. The copy must equal, file for file, the list of sums that
# make release-source-sums wrote from the commit that last held release
# 1.0's sources at the root (RELEASE_SOURCE_COMMIT; its rtl/ is that of the
# release 1.0 commit, 25fb63f). The copy's design description names its own
# files (eco/relocate_design.py). Synthesis, the sign-off configuration
# signoff/vallenar_lsu.toml, the equivalence proof and the four-state check
# of this build read the copy.
# A later change to the root's rtl/, tb/ or model/ makes the copy differ
# from the list and stops the build, so such a change must come with a
# patch that the copy takes back as well.
RELEASE_SRC           := $(B)/src
RELEASE_SUMS          := eco/release_1.0_sources.sha256
RELEASE_SOURCE_COMMIT := 621f4d7
ECO_PATCH             := eco/refetch_retry.patch
ROOT_SOURCES          := design.json $(shell find rtl tb model -type f)

ROOT_RTL_FILES := $(RTL_FILES)
RTL_FILES      := $(addprefix $(RELEASE_SRC)/,$(ROOT_RTL_FILES))
XCHECK_ARGS    := -rtl $(RELEASE_SRC)/rtl
SIGNOFF_SOURCE := $(RELEASE_SRC)/design.json

.PHONY: release-source release-source-spoiled release-source-sums

$(RELEASE_SRC)/design.json: $(ECO_PATCH) $(ROOT_SOURCES) $(RELEASE_SUMS) eco/relocate_design.py \
                            scripts/release/check_sources.sh
	rm -rf $(RELEASE_SRC) $(RELEASE_SRC).new
	mkdir -p $(RELEASE_SRC).new
	cp -r rtl tb model design.json $(RELEASE_SRC).new/
	patch -R -d $(RELEASE_SRC).new -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	scripts/release/check_sources.sh $(RELEASE_SRC).new $(RELEASE_SUMS)
	python3 eco/relocate_design.py $(RELEASE_SRC).new
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); open(path, "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
	  $(RELEASE_SRC).new/design.json $(RELEASE_SRC).new/ $(RELEASE_SRC)/
	mv $(RELEASE_SRC).new $(RELEASE_SRC)

$(RTL_FILES): $(RELEASE_SRC)/design.json ;
$(B)/synth/inputs.sha: $(RELEASE_SRC)/design.json

release-source: $(RELEASE_SRC)/design.json

# The check must fail on a copy with one RTL file changed by a byte, one
# testbench file lost and one file added.
release-source-spoiled: $(RELEASE_SRC)/design.json
	rm -rf $(B)/src_spoiled
	mkdir -p $(B)/src_spoiled
	cp -r $(RELEASE_SRC)/rtl $(RELEASE_SRC)/tb $(RELEASE_SRC)/model $(B)/src_spoiled/
	cp design.json $(B)/src_spoiled/design.json
	sed -i 's/entry_refetch/entry_refetcH/' $(B)/src_spoiled/rtl/lsu_store_queue.sv
	rm $(B)/src_spoiled/tb/lsu_tb_pkg.sv
	cp eco/refetch_retry.patch $(B)/src_spoiled/rtl/extra.sv
	@if scripts/release/check_sources.sh $(B)/src_spoiled $(RELEASE_SUMS) > $(B)/src_spoiled.log; then \
	  cat $(B)/src_spoiled.log; echo "source check passed a spoiled copy"; exit 1; fi
	@cat $(B)/src_spoiled.log
	@grep -q "^FAIL  sum differs: rtl/lsu_store_queue.sv" $(B)/src_spoiled.log && \
	 grep -q "^FAIL  missing from the copy: tb/lsu_tb_pkg.sv" $(B)/src_spoiled.log && \
	 grep -q "^FAIL  not in the list: rtl/extra.sv" $(B)/src_spoiled.log && \
	 echo "source check failed the spoiled copy on the changed, lost and added files, as it must"

# Generator of the committed list: the sums of release 1.0's sources at
# RELEASE_SOURCE_COMMIT, taken from the repository's history.
release-source-sums:
	rm -rf $(B)/release_sums
	mkdir -p $(B)/release_sums
	git archive $(RELEASE_SOURCE_COMMIT) rtl tb model design.json | tar -x -C $(B)/release_sums
	cd $(B)/release_sums && find rtl tb model design.json -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$(RELEASE_SUMS)
	@wc -l < $(RELEASE_SUMS)
