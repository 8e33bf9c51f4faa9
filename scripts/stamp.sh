#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content hash of a stage's inputs
# ============================================================================

# stamp.sh STAMP INPUT...
#
# Each INPUT is a file, FILE@SECTION for the lines of one ruled section of a
# make file (an underscore stands for a space), or NAME=VALUE for a setting. STAMP is rewritten only when the
# hash changes, so make sees a new date only after a change of content.

set -euo pipefail
stamp="$1"
shift

hash=$(
  for input in "$@"; do
    printf '%s\n' "${input}"
    case "${input}" in
      *=*)
        ;;
      *@*)
        file="${input%@*}"
        section="${input#*@}"
        section="${section//_/ }"
        test -f "${file}" || { echo "stamp.sh: missing ${file}" >&2; exit 1; }
        awk -v section="${section}" '
          /^# [A-Z]/ && previous ~ /^# ---/ { inside = ($0 == "# " section) }
          inside { print }
          { previous = $0 }' "${file}"
        ;;
      *)
        test -f "${input}" || { echo "stamp.sh: missing ${input}" >&2; exit 1; }
        cat "${input}"
        ;;
    esac
  done | sha1sum | cut -d' ' -f1
)

mkdir -p "$(dirname "${stamp}")"
if [ ! -f "${stamp}" ] || [ "$(cat "${stamp}")" != "${hash}" ]; then
  echo "${hash}" > "${stamp}"
  echo "stamp: $(basename "${stamp}") changed"
fi
