#!/usr/bin/env bash
# Room for the test command. The four flows and their routed sign-off
# steps write about 14 GB into the build folder (ci-21), and a routed
# sign-off step takes up to 22.5 GB of memory, so a host with less room
# fails part-way, with steps cut off by a full disk or a killed process.
# This prints what the host has and fails at once when the build folder's
# file system has less than CI_DISK_GB free (default 20) or the host less
# than CI_MEMORY_GB of memory (default 30). A value that can't be read
# fails too.
#   usage: scripts/ci_room.sh BUILD_FOLDER
set -u
folder=${1:?usage: ci_room.sh BUILD_FOLDER}
need_disk=${CI_DISK_GB:-20}
need_memory=${CI_MEMORY_GB:-30}

disk_kb=$(df -Pk "$folder/" 2>/dev/null | awk 'NR == 2 && $4 ~ /^[0-9]+$/ {print $4}')
memory_kb=$(awk '$1 == "MemTotal:" && $2 ~ /^[0-9]+$/ {print $2}' /proc/meminfo 2>/dev/null)
if [ -z "$disk_kb" ] || [ -z "$memory_kb" ]; then
  echo "ci room: FAIL, free disk under '$folder' or the host's memory could not be read"
  exit 1
fi
disk_gb=$((disk_kb / 1048576))
memory_gb=$((memory_kb / 1048576))
echo "ci room: $(nproc) cores, ${memory_gb} GB memory (need ${need_memory}), ${disk_gb} GB free under $folder (need ${need_disk})"
status=0
if [ "$disk_gb" -lt "$need_disk" ]; then
  echo "ci room: FAIL, ${disk_gb} GB free disk is below ${need_disk} GB"
  status=1
fi
if [ "$memory_gb" -lt "$need_memory" ]; then
  echo "ci room: FAIL, ${memory_gb} GB memory is below ${need_memory} GB"
  status=1
fi
exit $status
