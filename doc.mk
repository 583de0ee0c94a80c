# Pictures for the documents, made from the layouts' own pictures

.PHONY: doc-pictures ir-pictures

doc-pictures:
	mkdir -p doc/images
	convert $(TOP)/final.png -resize 720x doc/images/quelea_agg.png
	convert $(BANK)/final.png -resize 720x doc/images/agg_bank.png
	convert $(TOP)/5_place_congestion.png -resize 720x doc/images/quelea_agg_congestion.png
	convert $(BANK)/5_place.png -resize 720x doc/images/agg_bank_placed.png

# static IR drop maps from the last whole sign-off run of each level
ir-pictures:
	mkdir -p doc/images
	$(PYTHON) scripts/ir_map.py build/signoff/agg_bank/ir --def $(BANK)/final.def --limit-pct 1.2 --step 0.5 \
	  --title "agg_bank static IR drop" --out doc/images/agg_bank_ir.png
	$(PYTHON) scripts/ir_map.py build/signoff/quelea_agg/ir --def $(TOP)/final.def --limit-pct 0.8 --step 1.5 \
	  --title "quelea_agg static IR drop" --out doc/images/quelea_agg_ir.png
