project = "Zebu-HRT"
author = "Zebu-HRT block team"
master_doc = "index"
exclude_patterns = ["_build"]
html_theme = "alabaster"
