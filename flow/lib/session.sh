#!/bin/sh
# usage: flow/lib/session.sh COMMAND [ARGUMENT ...]
#
# runs one tool session of the flow in a fixed environment: the variables that the flow reads, with values that
# depend neither on the checkout's path nor on the user, the shell or make's command line. With address
# randomization off, one unused variable 290 bytes longer changed the order of the nets that scan stitching made,
# since some orderings inside the tools follow heap addresses (runs/reproducibility.rst)
set -eu

# the session runs in a mount namespace of its own with the checkout at a fixed path, because the length of the
# working folder's path also moved the heap: two checkouts at paths of different length gave different stitched
# databases under the same environment
session_root=/mnt
if [ "${SESSION_ROOT-}" != "$session_root" ]; then
    namespace="unshare --mount"
    if [ "$(id -u)" -ne 0 ]; then
        namespace="$namespace --map-root-user"
    fi
    exec env SESSION_ROOT="$session_root" $namespace sh -c 'mount --bind "$1" "$2" && cd "$2" && shift 2 && exec "$@"' \
        session "$PWD" "$session_root" "$0" "$@"
fi

# tools on the machine's own paths
tool_path=/usr/bin:/bin
for tool in yosys openroad sta; do
    location=$(command -v "$tool" 2>/dev/null) || continue
    folder=$(dirname "$location")
    case ":$tool_path:" in
        *":$folder:"*) ;;
        *) tool_path=$folder:$tool_path ;;
    esac
done

# settings of the build, then of the one session, where set
set -- PATH="$tool_path" HOME=/nonexistent LC_ALL=C TMPDIR=/tmp \
    PDK_ROOT="${PDK_ROOT:?}" FLOW_HOME="${FLOW_HOME:?}" \
    BUILD_DIR="${BUILD_DIR:?}" KIT_DIR="${KIT_DIR:?}" BLOCK_DIR="${BLOCK_DIR:?}" \
    NUM_THREADS="${NUM_THREADS:?}" FIR_TAPS="${FIR_TAPS:?}" RTL_FILES="${RTL_FILES-}" "$@"
for name in STAGE MODE VIEW ECO_STEP ECO_RC ECO_CLEAR CHECK_ODB CHECK_EDIT; do
    if eval "[ -n \"\${$name+set}\" ]"; then
        eval "value=\$$name"
        set -- "$name=$value" "$@"
    fi
done

exec env -i "$@"
