# The cure comparison run: laypnr's noise cures off from global routing on,
# with every other setting as in the flow. The setting is kept in the
# database, so later steps leave it off too.
set_signoff_parts -noise_cures 0
