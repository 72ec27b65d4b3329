set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)

# every occupied layer is covered whole, so the chip routes over the block on no layer up to M7
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
