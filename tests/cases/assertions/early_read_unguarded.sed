# prefetch_row: the early read of a symbol's final word no longer waits for the terminators and the earlier block's
# reads ahead of it, so groups can stop between that read and the symbol's last group
s/set_others_done\[cand_set\] && set_clear_ahead\[cand_set\] && group_flowing/set_others_done[cand_set] \&\& group_flowing/
