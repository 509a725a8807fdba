# Parasitics of a routed DEF. laypnr's own extraction takes the cuts as shorts, and put the top's
# clock pins up to 8% early against OpenROAD's with the kit's via resistances, which sign-off uses.
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
