# Debian packages of the build, test and release targets
.PHONY: deps

deps:
	scripts/install_packages.sh
