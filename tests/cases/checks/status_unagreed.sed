# Reads STATUS straight from the synchroniser, without waiting for two samples to agree.
s/^\( *assign status_word = \).*;$/\1status_sync;/
