#!/usr/bin/env bash
# Debian packages of make test and make release, and a check of the FPGA tools
set -euo pipefail

# Rumur runs only in make model, outside CI. The rest builds the C++ model,
# the Verilator testbenches and the Murphi models, and names the release.
packages=(make g++ python3 zlib1g-dev git rumur)

if [ "$(id -u)" -eq 0 ]; then
  apt=(apt-get)
elif command -v sudo >/dev/null; then
  apt=(sudo apt-get)
else
  echo "install_packages: run as root or with sudo to install ${packages[*]}" >&2
  exit 1
fi

export DEBIAN_FRONTEND=noninteractive
"${apt[@]}" update
"${apt[@]}" install -y --no-install-recommends "${packages[@]}"

# The FPGA tools come with the machine image and are only checked here. The
# Debian packages are older (nextpnr-ecp5 0.7 against 0.11.1) and their yosys
# has no read_slang.
missing=()
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog vvp; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -ne 0 ]; then
  echo "install_packages: missing tool: ${missing[*]} (install it on the machine image, not through apt)" >&2
  exit 1
fi

echo "install_packages: ${packages[*]} installed, yosys, nextpnr-ecp5, ecppack, verilator, iverilog and vvp found"
