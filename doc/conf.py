project = "Zebu-HRT"
master_doc = "index"
exclude_patterns = ["_build"]
html_theme = "alabaster"
