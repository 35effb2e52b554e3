# ============================================================================
# releases.mk  --  release 1.1's build tree, derived from the root
# ============================================================================
# Releases 1.0 and 1.1 were built and signed off from commit 466ee21. The
# files of that commit that their builds and sign-off read form the release
# tree, listed with their sums in RELEASE_SUMS. Every later change to one of
# them is kept in two patches from 466ee21 to the root, the part in tools/
# beside the tools. The tree is derived by copying the listed files of the
# root and taking both patches back, and is then held file for file to the
# list. Releases 1.0 and 1.1 are built inside it by its own Makefile, so
# they rebuild as at 466ee21 whatever the root's flow becomes.
RELEASE_COMMIT      := 466ee21
RELEASE_PATHS       := Makefile ci.mk design.json constraints doc/specification.rst eco flow model protocol \
                       rtl runs/signoff.csv scripts signoff tb tests tools views
RELEASE_SUMS        := releases/release_1.1_tree.sha256
RELEASE_PATCH       := releases/release_1.1_tree.patch
RELEASE_TOOLS_PATCH := tools/release_1.1_tree.patch
RELEASE_FILES       := $(shell grep -v '^\#' $(RELEASE_SUMS) | awk '{ print $$2 }')

# The builds of the tree lie beside it, and the tree reaches them through
# its own build link, so that every path in them is the one of 466ee21.
RELEASE_DIR   := $(dir $(B))release_1.1
RELEASE_TREE  := $(RELEASE_DIR)/tree
RELEASE_BUILD := $(RELEASE_DIR)/build

# Every file of the tree gets the commit's date. A tree derived again then
# leaves the builds in it current, since its content cannot change.
RELEASE_DATE := 2026-12-26 04:51:13 UTC

.PHONY: release-tree release-tree-spoiled release-tree-sums release-patch

# ----------------------------------------------------------------------------
# Derived tree
# ----------------------------------------------------------------------------
$(RELEASE_DIR)/inputs.sha: FORCE
	$(call stamp,$(RELEASE_SUMS) $(RELEASE_PATCH) $(RELEASE_TOOLS_PATCH) scripts/release/check_sources.sh \
	  $(wildcard $(RELEASE_FILES)),$(RELEASE_COMMIT))

# A patch without a file section (no change on its side) is skipped, since
# patch refuses an input that holds no change.
$(RELEASE_DIR)/tree.done: $(RELEASE_DIR)/inputs.sha
	rm -rf $(RELEASE_TREE).new
	mkdir -p $(RELEASE_TREE).new $(RELEASE_BUILD)
	grep -v '^#' $(RELEASE_SUMS) | awk '{ print $$2 }' | \
	  rsync -a --files-from=- --ignore-missing-args . $(RELEASE_TREE).new/
	@status=0; \
	for patch in $(RELEASE_PATCH) $(RELEASE_TOOLS_PATCH); do \
	  grep -q '^diff ' $$patch || continue; \
	  echo "patch -R < $$patch"; \
	  patch -R -f -p1 -d $(RELEASE_TREE).new --quiet --no-backup-if-mismatch --reject-file=- < $$patch || \
	    { echo "FAIL  $$patch does not take back cleanly"; status=1; }; \
	done; \
	scripts/release/check_sources.sh $(RELEASE_TREE).new $(RELEASE_SUMS) || status=1; \
	[ $$status -eq 0 ] || echo "A root change to a file of the release tree comes with the patch that make release-patch writes."; \
	exit $$status
	find $(RELEASE_TREE).new -exec touch -h -d '$(RELEASE_DATE)' {} +
	ln -s ../build $(RELEASE_TREE).new/build
	rm -rf $(RELEASE_TREE)
	mv $(RELEASE_TREE).new $(RELEASE_TREE)
	touch $@

# The tree in place is checked again on every call, so that a file changed
# in it by hand or by a build is found too.
release-tree: $(RELEASE_DIR)/tree.done
	@scripts/release/check_sources.sh $(RELEASE_TREE) $(RELEASE_SUMS)

# The check must fail on a copy of the tree with a byte added to the clock
# tree script, the shift constraints lost and a constraint file added, which
# the build's wildcard would read.
release-tree-spoiled: release-tree
	rm -rf $(RELEASE_DIR)/tree_spoiled
	rsync -a --exclude=/build $(RELEASE_TREE)/ $(RELEASE_DIR)/tree_spoiled/
	printf '\n' >> $(RELEASE_DIR)/tree_spoiled/flow/vallenar_lsu/cts.tcl
	rm $(RELEASE_DIR)/tree_spoiled/constraints/vallenar_lsu_shift.sdc
	cp constraints/vallenar_lsu_common.sdc $(RELEASE_DIR)/tree_spoiled/constraints/vallenar_lsu_extra.sdc
	@if scripts/release/check_sources.sh $(RELEASE_DIR)/tree_spoiled $(RELEASE_SUMS) > $(RELEASE_DIR)/tree_spoiled.log; then \
	  cat $(RELEASE_DIR)/tree_spoiled.log; echo "release tree check passed a spoiled copy"; exit 1; fi
	@cat $(RELEASE_DIR)/tree_spoiled.log
	@grep -q "^FAIL  sum differs: flow/vallenar_lsu/cts.tcl" $(RELEASE_DIR)/tree_spoiled.log && \
	 grep -q "^FAIL  missing from the copy: constraints/vallenar_lsu_shift.sdc" $(RELEASE_DIR)/tree_spoiled.log && \
	 grep -q "^FAIL  not in the list: constraints/vallenar_lsu_extra.sdc" $(RELEASE_DIR)/tree_spoiled.log && \
	 echo "release tree check failed the spoiled copy on the changed, lost and added files, as it must"

# ----------------------------------------------------------------------------
# Builds inside the tree
# ----------------------------------------------------------------------------
# The root's command-line variables (BUILD_DIR, SQ_DEPTH and the like) would
# reach the tree's make through its environment and change release 1.0's
# build, so they are cleared. The one-letter options (-n, -k) and the
# thread count are passed on, and the sign-off options where a target
# names them.
release_cleared  = MAKEFLAGS MFLAGS BUILD_DIR SQ_DEPTH ECO_BASE \
                   $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
release_make     = env $(addprefix -u ,$(sort $(release_cleared))) $(MAKE) $(filter-out -,$(firstword -$(MAKEFLAGS))) \
                   --no-print-directory -C $(RELEASE_TREE) LAYOUT_THREADS=$(LAYOUT_THREADS)
release_1.1_make = $(release_make) ECO_BASE=build/vallenar_lsu BUILD_DIR=build/vallenar_lsu_eco

# $(call release_compare,RELEASE,BUILD[,FILE]): the build's views, or FILE
# alone, against the sums of the release notes
release_compare = { echo "release $(1), $(RELEASE_BUILD)/$(2), against releases/release_$(1).sha256:"; \
  grep -v '^\#' releases/release_$(1).sha256 | awk '"$(3)" == "" || $$2 == "$(3)"' | \
  (cd $(RELEASE_BUILD)/$(2) && sha256sum --check --strict); }

.PHONY: release-1.1-layout release-1.0-views release-1.1-views release-views release-1.0-signoff release-1.1-signoff \
        eco-bench-release release-source-spoiled

# Release 1.0 to its GDS, and the ECO on its finished layout to release
# 1.1's, each GDS held to the release notes
release-1.1-layout: release-tree
	$(release_make) eco
	@$(call release_compare,1.0,vallenar_lsu,finish/vallenar_lsu.gds) && \
	 $(call release_compare,1.1,vallenar_lsu_eco,finish/vallenar_lsu.gds)

# Every view of a release, built from a run of its configuration's
# parasitics check as at 466ee21, against the release notes
release-1.0-views: release-tree
	$(release_make) checksums
	@$(call release_compare,1.0,vallenar_lsu)

release-1.1-views: release-1.1-layout
	$(release_1.1_make) checksums
	@$(call release_compare,1.1,vallenar_lsu_eco)

release-views: release-1.0-views release-1.1-views

# The whole sign-off of one release on its own configuration in the tree,
# with its own checks. Each took about two and a half hours in run 20.
release-1.0-signoff: release-tree
	$(release_make) signoff-level SIGNOFF_ARGS='$(SIGNOFF_ARGS)'

release-1.1-signoff: release-1.1-layout
	$(release_1.1_make) signoff-level SIGNOFF_ARGS='$(SIGNOFF_ARGS)'

# Release 1.1's refetch runs on release 1.0's RTL, where each must fail,
# and release 1.0's source check on its spoiled copy, both in the tree
eco-bench-release release-source-spoiled: release-tree
	$(release_make) $@

# ----------------------------------------------------------------------------
# Generators of the committed list and patches
# ----------------------------------------------------------------------------
# Both read the repository's history. The list is written once from
# RELEASE_COMMIT. The patches compare RELEASE_COMMIT with the working tree,
# so that a change and its patch can be committed together.
release_sums_header = \# Generated by make release-tree-sums from git archive $(RELEASE_COMMIT): the files of the release tree and their SHA-256 sums.
release_patch_header = \# Generated by make release-patch from git diff $(RELEASE_COMMIT): the change from the release tree to the root, $(1).

release-tree-sums:
	rm -rf $(RELEASE_DIR)/sums
	mkdir -p $(RELEASE_DIR)/sums
	git archive $(RELEASE_COMMIT) $(RELEASE_PATHS) | tar -x -C $(RELEASE_DIR)/sums
	{ echo "$(release_sums_header)"; \
	  cd $(RELEASE_DIR)/sums && find . -type f | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; } > $(RELEASE_SUMS)
	@grep -vc '^#' $(RELEASE_SUMS)

release_diff = git -c core.quotePath=false diff --no-color --no-ext-diff --no-textconv --no-renames -U3 \
  --src-prefix=a/ --dst-prefix=b/ $(RELEASE_COMMIT) --

release-patch:
	@{ echo "$(call release_patch_header,outside tools/)"; \
	  $(release_diff) $(filter-out tools/%,$(RELEASE_FILES)); } > $(RELEASE_PATCH)
	@{ echo "$(call release_patch_header,in tools/)"; \
	  $(release_diff) $(filter tools/%,$(RELEASE_FILES)); } > $(RELEASE_TOOLS_PATCH)
	@for patch in $(RELEASE_PATCH) $(RELEASE_TOOLS_PATCH); do \
	  printf "%-32s %3s files\n" $$patch $$(grep -c '^diff ' $$patch); done
