# Pictures for the documents, made from the layouts' own pictures

.PHONY: doc-pictures

doc-pictures:
	mkdir -p doc/images
	convert $(TOP)/7_route.png -resize 720x doc/images/quelea_agg.png
	convert $(BANK)/7_route.png -resize 720x doc/images/agg_bank.png
	convert $(TOP)/5_place_congestion.png -resize 720x doc/images/quelea_agg_congestion.png
