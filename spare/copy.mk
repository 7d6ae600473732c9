# ============================================================================
# copy.mk : source copies of the later configurations
# ============================================================================

# Every configuration's copy folder, for the path check
KMC_COPIES = build/command_error/src build/speed_950/src build/spare/src build/launch_wait/src

# A copy of the repository's sources with the given patches applied in
# order and without fuzz, its cases generated, and every path rewritten to
# the copy. A copy of another copy would keep that copy's paths, which the
# rewrite no longer matches, so a copy is always made from the root.
# $(1): copy folder, $(2): patches
define KMC_SOURCE_COPY
rm -rf $(1)
mkdir -p $(1)/tests
cp -r rtl tb model design.json $(1)/
cp -r tests/cases $(1)/tests/
for patch in $(2); do \
  patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(1).patch.log 2>&1 \
    || { cat $(1).patch.log; echo "$$patch does not apply without fuzz"; exit 1; }; \
done
cd $(1) && python3 model/gen_cases.py
sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(1)/\1/#g' $(1)/design.json
sed -i -e 's#"tests/cases/"#"$(1)/tests/cases/"#' $(1)/tb/kmc_tb.sv
python3 scripts/copy_paths.py $(1) --others $(KMC_COPIES)
endef
