RELEASE_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
RELEASE_ROOT := $(abspath $(RELEASE_MK_DIR)..)

# release table
BASE_TABLE = $(RELEASE_ROOT)/runs/releases/releases.txt
BASE_ROW := $(if $(RELEASE),$(shell awk '$$1 == "$(RELEASE)"' $(BASE_TABLE)))
BASE_COMMIT = $(word 2,$(BASE_ROW))
BASE_MANIFEST = $(RELEASE_ROOT)/$(word 3,$(BASE_ROW))
# the level a release is of, when it is not the 64-word level
BASE_LEVEL = $(or $(word 4,$(BASE_ROW)),hailstone_sched)
BASE_RELEASES = $(shell awk '!/^\#/ { print $$1 }' $(BASE_TABLE))

# exported tree and its build folder
BASE_REPOSITORY ?= $(RELEASE_ROOT)
BASE_TREE ?= $(abspath $(BUILD))/releases/$(RELEASE)
BASE_BUILD ?= $(BASE_TREE)/$(if $(filter hailstone_sched_q256,$(BASE_LEVEL)),build/q256,build)
BASE_THREADS ?=
BASE_SIGNOFF_FLAGS ?=

define base_guard
@test -n "$(RELEASE)" || { echo "base: set RELEASE to one of: $(BASE_RELEASES)"; exit 1; }
@test -n "$(BASE_COMMIT)" || { echo "base: release $(RELEASE) is not in $(BASE_TABLE)"; exit 1; }
endef

# The release's tree runs its own make with its own settings. Every variable
# that this make took from its command line or makefiles is kept from it,
# and so are the environment's build folder, sources and thread counts.
# BASE_THREADS sets the thread counts of synthesis and layout instead of the
# tree's own, which the release was built with.
BASE_UNSET = MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL BUILD_DIR RTL_FILES FLOW_SDC SYNTH_THREADS PNR_THREADS \
  $(foreach name,$(.VARIABLES),$(if $(filter file override command,$(origin $(name))),$(name)))
# An exported tree has no history, so the repository is passed on for the
# base release that a later release rebuilds in turn.
base_make = env $(addprefix -u ,$(sort $(BASE_UNSET))) $(MAKE) --no-print-directory -C $(BASE_TREE) \
  BASE_REPOSITORY=$(abspath $(BASE_REPOSITORY)) \
  $(if $(BASE_THREADS),SYNTH_THREADS=$(BASE_THREADS) PNR_THREADS=$(BASE_THREADS)) \
  $(if $(filter-out hailstone_sched,$(BASE_LEVEL)),TOP=$(BASE_LEVEL))

base_check = python3 $(RELEASE_ROOT)/scripts/release_manifest.py check --build $(BASE_BUILD) \
  --manifest $(BASE_MANIFEST) --name $(RELEASE)
base_tree_check = bash $(RELEASE_ROOT)/scripts/check_release_tree.sh $(BASE_REPOSITORY) $(BASE_COMMIT) $(BASE_TREE)

.PHONY: base base-export base-check base-signoff test-base-check

# The tree is exported once and then never edited. A tree that no longer
# matches its commit stops every target but base-check, and must be removed
# to be exported again.
base-export:
	$(base_guard)
	@git -C $(BASE_REPOSITORY) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	  if [ "$$(git -C $(BASE_REPOSITORY) rev-parse --is-shallow-repository 2>/dev/null)" = true ]; then \
	    echo "base: $(BASE_REPOSITORY) is a shallow clone without commit $(BASE_COMMIT) of release $(RELEASE)"; \
	    echo "base: git archive needs it; run git fetch --unshallow there, or clone the whole history"; \
	  else \
	    echo "base: commit $(BASE_COMMIT) of release $(RELEASE) is not in $(BASE_REPOSITORY), which must be a git clone with the release's history"; \
	  fi; exit 1; }
	@set -o pipefail; if [ ! -d $(BASE_TREE) ]; then \
	  rm -rf $(BASE_TREE).export && mkdir -p $(BASE_TREE).export && \
	  git -C $(BASE_REPOSITORY) archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_TREE).export && \
	  mv $(BASE_TREE).export $(BASE_TREE) && \
	  echo "base: release $(RELEASE), commit $(BASE_COMMIT), exported to $(BASE_TREE)"; \
	fi
	@$(base_tree_check)

# rebuild to views in the tree's own build folder, then compare
base: base-export
	@echo "base: release $(RELEASE), make views in $(BASE_TREE)"
	@start=$$(date +%s); \
	$(base_make) views || exit 1; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "base: release $(RELEASE) built in $$(( seconds / 60 )) min $$(( seconds % 60 )) s"
	@$(base_check)

base-check:
	$(base_guard)
	@$(base_check)

# the tree's own sign-off, on a layout that was first shown to be the release's
base-signoff: base
	@echo "base: sign-off of release $(RELEASE) in $(BASE_TREE)"
	@$(base_make) signoff $(if $(BASE_SIGNOFF_FLAGS),SIGNOFF_FLAGS="$(BASE_SIGNOFF_FLAGS)")

# bad inputs: a one-byte change to the DEF, a moved GDS corner, a cut GDS, a
# missing LEF, a wrong manifest line, an unreadable line, a manifest without
# its DEF, an edited tree and a shallow clone
BASE_TESTS = $(abspath $(BUILD))/checks/tests/release
test_manifest = python3 $(RELEASE_ROOT)/scripts/release_manifest.py check --build $(BASE_TESTS)/$(1) \
  --manifest $(BASE_TESTS)/$(2).sha256 --name $(1) > $(BASE_TESTS)/$(1).$(2).log 2>&1

test-base-check:
	rm -rf $(BASE_TESTS)
	mkdir -p $(BASE_TESTS)
	python3 $(RELEASE_ROOT)/tests/cases/release/make_cases.py $(BASE_TESTS)
	python3 $(RELEASE_ROOT)/scripts/release_manifest.py write --build $(BASE_TESTS)/good > $(BASE_TESTS)/good.sha256

	$(call test_manifest,good,good)
	grep '^base_check PASS: good: 4 of 4 files match' $(BASE_TESTS)/good.good.log
	$(call test_manifest,redated,good)
	grep '^base_check PASS: redated: 4 of 4 files match' $(BASE_TESTS)/redated.good.log

	$(call test_manifest,def_byte,good); test $$? -eq 1
	grep '^  DIFFERS .* flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.def' $(BASE_TESTS)/def_byte.good.log
	grep '^base_check FAIL: def_byte: 1 of 4 files differ' $(BASE_TESTS)/def_byte.good.log
	$(call test_manifest,gds_shape,good); test $$? -eq 1
	grep '^base_check FAIL: gds_shape: 1 of 4 files differ' $(BASE_TESTS)/gds_shape.good.log
	$(call test_manifest,gds_cut,good); test $$? -eq 1
	grep '^  cannot read  flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.gds: .* ends without ENDLIB' \
	  $(BASE_TESTS)/gds_cut.good.log
	grep '^base_check FAIL: gds_cut: 1 of 4 files cannot be read' $(BASE_TESTS)/gds_cut.good.log
	$(call test_manifest,no_lef,good); test $$? -eq 1
	grep '^  cannot read  flow/views/hailstone_sched.lef' $(BASE_TESTS)/no_lef.good.log
	grep '^base_check FAIL: no_lef: 1 of 4 files cannot be read' $(BASE_TESTS)/no_lef.good.log

	awk '/6_final\.v$$/ { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2) } 1' $(BASE_TESTS)/good.sha256 \
	  > $(BASE_TESTS)/wrong.sha256
	! cmp -s $(BASE_TESTS)/good.sha256 $(BASE_TESTS)/wrong.sha256
	$(call test_manifest,good,wrong); test $$? -eq 1
	grep '^  DIFFERS .* flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.v' $(BASE_TESTS)/good.wrong.log
	{ cat $(BASE_TESTS)/good.sha256; echo "sha256 10f91e72 flow/views/hailstone_sched.lib"; } > $(BASE_TESTS)/unread.sha256
	$(call test_manifest,good,unread); test $$? -eq 1
	grep '^base_check FAIL: good: cannot run: .*:5: not a manifest line' $(BASE_TESTS)/good.unread.log
	grep -v '6_final\.def$$' $(BASE_TESTS)/good.sha256 > $(BASE_TESTS)/no_def.sha256
	$(call test_manifest,good,no_def); test $$? -eq 1
	grep '^base_check FAIL: good: cannot run: .* does not list .*6_final.def' $(BASE_TESTS)/good.no_def.log

	mkdir -p $(BASE_TESTS)/tree
	git -C $(RELEASE_ROOT) archive HEAD | tar -x -C $(BASE_TESTS)/tree
	mkdir -p $(BASE_TESTS)/tree/build && touch $(BASE_TESTS)/tree/build/ignored
	bash $(RELEASE_ROOT)/scripts/check_release_tree.sh $(RELEASE_ROOT) HEAD $(BASE_TESTS)/tree > $(BASE_TESTS)/tree.log 2>&1
	grep '^base_tree PASS' $(BASE_TESTS)/tree.log
	sed -i '1 s/^/ /' $(BASE_TESTS)/tree/Makefile
	touch $(BASE_TESTS)/tree/flow/added.tcl
	bash $(RELEASE_ROOT)/scripts/check_release_tree.sh $(RELEASE_ROOT) HEAD $(BASE_TESTS)/tree > $(BASE_TESTS)/tree_edited.log 2>&1; \
	  test $$? -eq 1
	grep -P '^  M\tMakefile' $(BASE_TESTS)/tree_edited.log
	grep '^  added  flow/added.tcl' $(BASE_TESTS)/tree_edited.log
	grep '^base_tree FAIL' $(BASE_TESTS)/tree_edited.log

	git clone -q --depth 1 file://$(RELEASE_ROOT) $(BASE_TESTS)/shallow
	$(MAKE) --no-print-directory base-export RELEASE=1.1 BASE_REPOSITORY=$(BASE_TESTS)/shallow \
	  BASE_TREE=$(BASE_TESTS)/shallow_tree > $(BASE_TESTS)/shallow.log 2>&1; test $$? -ne 0
	grep '^base: .* is a shallow clone without commit' $(BASE_TESTS)/shallow.log
	test ! -e $(BASE_TESTS)/shallow_tree
	@echo "test-base-check: every bad input failed, and the good ones passed"
