#!/usr/bin/env bash
# check_release_tree.sh REPOSITORY COMMIT TREE
# Compares an exported tree with its commit: edited, removed and added files
# outside what the tree's own .gitignore leaves out (its build folder).
set -uo pipefail
repository=$1
commit=$2
tree=$3

test -d "$tree" || { echo "base_tree FAIL: $tree does not exist"; exit 1; }
git_dir=$(git -C "$repository" rev-parse --absolute-git-dir) || { echo "base_tree FAIL: $repository is no git clone"; exit 1; }
index=$(mktemp)
trap 'rm -f "$index"' EXIT
in_tree() { (cd "$tree" && GIT_DIR=$git_dir GIT_WORK_TREE=. GIT_INDEX_FILE=$index git "$@"); }

in_tree read-tree "$commit" || { echo "base_tree FAIL: cannot read commit $commit"; exit 1; }
in_tree update-index -q --refresh > /dev/null
changed=$(in_tree diff-files --name-status) || { echo "base_tree FAIL: cannot compare $tree"; exit 1; }
added=$(in_tree ls-files --others --exclude-per-directory=.gitignore) || { echo "base_tree FAIL: cannot list $tree"; exit 1; }

if [ -n "$changed$added" ]; then
  printf '%s\n' "$changed" | sed '/^$/d; s/^/  /'
  printf '%s\n' "$added" | sed '/^$/d; s/^/  added  /'
  echo "base_tree FAIL: $tree is not commit $commit as exported"
  exit 1
fi
echo "base_tree PASS: $tree holds commit $commit unchanged"
