# laypnr buffers nets against switching neighbours before global routing's
# repair, which no limit of the specification or of sign-off asks for: at the
# top that came to 14,000 buffers on nets with no slew or load violation. The
# setting is kept in the database, so later steps leave it off too.
set_signoff_parts -noise_cures 0
