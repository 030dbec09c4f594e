# Settings of the layout tool's own, applied to each stage once it is loaded

proc stage_settings {} {
    # No noise cures. laypnr's repairs by default cut and buffer nets that
    # run into or over hardened blocks and long nets that switching
    # neighbours could disturb, although no limit of the specification and
    # no sign-off check judges crosstalk. At the top this put 17,841 buffers
    # into 15,748 nets after global route (run S9 rebuilt at 3fc55b2).
    set_signoff_parts -noise_cures 0
}
