#!/bin/sh
# =============================================================================
# router_host.sh : memory and allocator for the detailed router
# =============================================================================

# The detailed router of this design peaked at 46.5 GiB in its first
# iteration (run r19), on a machine of 47 GiB. It needs jemalloc, which
# hands each batch's memory back, and at least ROUTER_MEMORY_GB GiB of
# memory and swap together. Missing pieces are installed when run as root,
# and the build stops with a plain message otherwise.

set -eu

need_gb="${ROUTER_MEMORY_GB:-64}"
swap_file="${ROUTER_SWAP_FILE:-/var/swapfile}"
jemalloc=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2

stop() {
    echo "router_host.sh: $1" >&2
    exit 1
}

root=0
[ "$(id -u)" -eq 0 ] && root=1

# allocator
if [ ! -f "$jemalloc" ]; then
    [ $root -eq 1 ] || stop "Debian's libjemalloc2 is missing; install it (apt-get install libjemalloc2) or run as root"
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq libjemalloc2
    [ -f "$jemalloc" ] || stop "libjemalloc2 installed, but $jemalloc is not there"
fi

# memory and swap
kib() { awk -v key="$1" '$1 == key ":" { print $2 }' /proc/meminfo; }
have_gb=$(( ($(kib MemTotal) + $(kib SwapTotal)) / 1048576 ))
if [ "$have_gb" -lt "$need_gb" ]; then
    add_gb=$(( need_gb - have_gb + 1 ))
    [ $root -eq 1 ] || stop "memory and swap hold ${have_gb} GiB, the router needs ${need_gb} GiB; add ${add_gb} GiB of swap"
    [ ! -e "$swap_file" ] || stop "$swap_file exists but is not enough; add ${add_gb} GiB of swap by hand"
    [ -d "$(dirname "$swap_file")" ] || stop "no folder for the swap file $swap_file"
    free_gb=$(df -P -k "$(dirname "$swap_file")" | awk 'NR == 2 { print int($4 / 1048576) }')
    [ "$free_gb" -gt $(( add_gb + 20 )) ] || stop "${free_gb} GiB free for a swap file of ${add_gb} GiB; free disk or add swap by hand"
    fallocate -l "${add_gb}G" "$swap_file"
    chmod 600 "$swap_file"
    mkswap "$swap_file" >/dev/null
    swapon "$swap_file" || stop "swapon $swap_file failed; this host does not allow swap, so the router cannot run here"
    echo "router_host.sh: ${add_gb} GiB of swap added in $swap_file"
fi

echo "router_host.sh: jemalloc present, $(( ($(kib MemTotal) + $(kib SwapTotal)) / 1048576 )) GiB of memory and swap"
