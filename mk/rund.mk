# Run D, the link controller of the first release (outside CI)
#
# `make release-rund-full` builds the link controller from the block sources of the first release's start (run D:
# every endpoint below the setup margin repaired only in its worst 5%, the receive path as it then stood) and takes
# it through the release chain with the tool of this checkout. The sources come from git, so the target needs the
# repository's history. The tree under build/rund is this checkout's files with blocks/linkctl from RUND_SOURCES and
# this checkout's repair configuration; the chain runs there, in its own build/, and keeps it between runs.

RUND_SOURCES ?= 9b6aee0
RUND_TREE := build/rund
RUND_CORES ?= 6

.PHONY: release-rund-full rund-tree

# Lay the tree, keeping its build folder
rund-tree:
	@git cat-file -e $(RUND_SOURCES)^{commit} || { echo "rund: commit $(RUND_SOURCES) is not in this repository"; exit 2; }
	@mkdir -p $(RUND_TREE)/build
	@find $(RUND_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(RUND_TREE)
	rm -rf $(RUND_TREE)/blocks/linkctl
	git archive $(RUND_SOURCES) blocks/linkctl | tar -x -C $(RUND_TREE)
	git show HEAD:blocks/linkctl/abutfix.cfg > $(RUND_TREE)/blocks/linkctl/abutfix.cfg
	@echo "rund: tree of $$(git rev-parse --short HEAD) with blocks/linkctl of $(RUND_SOURCES) in $(RUND_TREE)"

# Run the link controller's release chain in the tree
release-rund-full: rund-tree
	GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(RUND_TREE) release-linkctl-full \
	    RELEASE_CORES=$(RUND_CORES)
	@echo "rund: results in $(RUND_TREE)/build/release"
